# PROTOCOL MODELS AND SCHEDULER CYCLE COUNT
MODEL_CHECK := model/check.sh

PIPELINE_DATA_HIGH := UPDATE_ENTRIES=3 CPL_ENTRIES=8 READY_INPUTS=false CHECK_WAIT=false
PIPELINE_DATA_STALL := UPDATE_ENTRIES=3 CPL_ENTRIES=3 READY_INPUTS=true CHECK_WAIT=false
PIPELINE_WAIT_HIGH := UPDATE_ENTRIES=3 CPL_ENTRIES=8 READY_INPUTS=false TRACK_DATA=false DRAIN_KINDS=1
PIPELINE_WAIT_STALL := UPDATE_ENTRIES=3 CPL_ENTRIES=3 READY_INPUTS=true TRACK_DATA=false DRAIN_KINDS=1
PIPELINE_SMALL_STALL := UPDATE_ENTRIES=2 CPL_ENTRIES=3 READY_INPUTS=true

.PHONY: model model-messages model-pipeline model-faults model-schedule

model: model-messages model-pipeline model-faults model-schedule

model-messages:
	$(MODEL_CHECK) messages messages_data pass CHECK_LIVENESS=false
	$(MODEL_CHECK) messages messages_liveness pass TRACK_DATA=false DRAIN_KINDS=1

model-pipeline:
	$(MODEL_CHECK) pipeline pipeline_data_high pass $(PIPELINE_DATA_HIGH)
	$(MODEL_CHECK) pipeline pipeline_data_stall pass $(PIPELINE_DATA_STALL)
	$(MODEL_CHECK) pipeline pipeline_wait_high pass $(PIPELINE_WAIT_HIGH) UPDATE_WAIT_LIMIT=11 DRAIN_WAIT_LIMIT=10
	$(MODEL_CHECK) pipeline pipeline_wait_stall pass $(PIPELINE_WAIT_STALL) UPDATE_WAIT_LIMIT=13 DRAIN_WAIT_LIMIT=18

# Every run below must fail with the property in quotes, which shows that the
# property is checked. The first four show that the wait limits above are
# tight, with both readys high and with them free.
model-faults:
	$(MODEL_CHECK) pipeline pipeline_update_wait_10 "bounded wait of an update" $(PIPELINE_WAIT_HIGH) UPDATE_WAIT_LIMIT=10 DRAIN_WAIT_LIMIT=31
	$(MODEL_CHECK) pipeline pipeline_drain_wait_9 "bounded wait of a drain" $(PIPELINE_WAIT_HIGH) UPDATE_WAIT_LIMIT=31 DRAIN_WAIT_LIMIT=9
	$(MODEL_CHECK) pipeline pipeline_update_wait_12_stall "bounded wait of an update" $(PIPELINE_WAIT_STALL) UPDATE_WAIT_LIMIT=12 DRAIN_WAIT_LIMIT=31
	$(MODEL_CHECK) pipeline pipeline_drain_wait_17_stall "bounded wait of a drain" $(PIPELINE_WAIT_STALL) UPDATE_WAIT_LIMIT=31 DRAIN_WAIT_LIMIT=17
	$(MODEL_CHECK) messages messages_strict_order "a drain passes no older update of its bank" CHECK_LIVENESS=false STRICT_DRAIN_ORDER=true
	$(MODEL_CHECK) messages messages_fault1 "a line that owes a write is not read" CHECK_LIVENESS=false FAULT=1
	$(MODEL_CHECK) messages messages_fault2 "a line that owes a write is not read" CHECK_LIVENESS=false FAULT=2
	$(MODEL_CHECK) messages messages_fault3 "deadlock" TRACK_DATA=false DRAIN_KINDS=1 FAULT=3
	$(MODEL_CHECK) messages messages_fault4 "deadlock" TRACK_DATA=false DRAIN_KINDS=1 FAULT=4
	$(MODEL_CHECK) messages messages_fault5 "completion entries cover the updates in flight" CHECK_LIVENESS=false FAULT=5
	$(MODEL_CHECK) pipeline pipeline_strict_order "a drain passes no older update of its bank" $(PIPELINE_SMALL_STALL) CHECK_WAIT=false STRICT_DRAIN_ORDER=true
	$(MODEL_CHECK) pipeline pipeline_fault1 "gap 3 takes its line from R4" $(PIPELINE_DATA_HIGH) FAULT=1
	$(MODEL_CHECK) pipeline pipeline_fault2 "no update of the line is between its read and its write" $(PIPELINE_DATA_HIGH) FAULT=2
	$(MODEL_CHECK) pipeline pipeline_fault3 "bounded wait of a drain" $(PIPELINE_WAIT_HIGH) UPDATE_WAIT_LIMIT=11 DRAIN_WAIT_LIMIT=11 FAULT=3
	$(MODEL_CHECK) pipeline pipeline_fault4 "update reads the line left by the previous update" $(PIPELINE_DATA_HIGH) FAULT=4
	$(MODEL_CHECK) pipeline pipeline_fault5 "completion buffer overflow" $(PIPELINE_SMALL_STALL) CHECK_WAIT=false FAULT=5
	$(MODEL_CHECK) pipeline pipeline_fault6 "bounded wait of an update" $(PIPELINE_SMALL_STALL) TRACK_DATA=false DRAIN_KINDS=1 UPDATE_WAIT_LIMIT=10 DRAIN_WAIT_LIMIT=14 FAULT=6
	$(MODEL_CHECK) pipeline pipeline_fault7 "bounded wait of a drain" $(PIPELINE_SMALL_STALL) TRACK_DATA=false DRAIN_KINDS=1 UPDATE_WAIT_LIMIT=10 DRAIN_WAIT_LIMIT=14 FAULT=7

model-schedule:
	mkdir -p build/model
	python3 model/schedule.py --cycles 100000 --jobs 4 > build/model/schedule.txt; \
	  status=$$?; cat build/model/schedule.txt; exit $$status
	python3 model/schedule.py --cycles 20000 --jobs 4 --judge-extra 0 > build/model/schedule_depth_only.txt; \
	  grep -q "SCHEDULE FAIL" build/model/schedule_depth_only.txt
