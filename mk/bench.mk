.PHONY: fourstate depths

# The four-state run must pass on the RTL and fail on every patch of tests/cases/fourstate.
fourstate:
	scripts/fourstate/run.sh
	@mkdir -p build/fourstate
	@for patch in tests/cases/fourstate/*.patch; do \
	  scripts/fourstate/run.sh $$patch > build/fourstate/case.log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    echo "fourstate: $$patch gives status $$status instead of a failure"; exit 1; \
	  fi; \
	  echo "fourstate: $$patch fails as it must"; \
	done

depths:
	scripts/depths/run.sh
