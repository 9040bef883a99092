#!/bin/sh
# Usage: sh scripts/rc/run.sh [flow folder] [work folder] [output]
set -e
FLOW=${1:-build/flow}
WORK=${2:-build/rc}
OUTPUT=${3:-$WORK/wire_rc.tcl}
THREADS=${THREADS:-3}
mkdir -p "$WORK"

export THREADS PLATFORM_DIR=build/tech/asap7 FLOW_BUILD="$WORK" FUNC_SDC=constraints/func.sdc
export DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*'
OPENROAD="openroad -threads $THREADS -no_init -exit -no_splash"
ROUTED_DB=$FLOW/5_2_detail_route.odb
ROUTED_SPEF=$FLOW/5_2_detail_route.spef
GLOBAL_DB=$FLOW/5_1_global_route.odb

# CORRELATION
RC_DB=$ROUTED_DB RC_SPEF=$ROUTED_SPEF RC_WORK=$WORK $OPENROAD -log "$WORK/routed.log" scripts/rc/routed.tcl
RC_WORK=$WORK RC_PLATFORM=$PLATFORM_DIR/setRC.tcl RC_RULES=$PLATFORM_DIR/rcx_patterns.rules \
  RC_KIT_RULES=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/rcx_patterns.rules RC_RUN=${RC_RUN:-F1} \
  RC_OUTPUT=$OUTPUT STAGE_INPUT=$GLOBAL_DB $OPENROAD -log "$WORK/correlate.log" scripts/rc/correlate.tcl

# CHECKS
# The extracted run comes first, since the estimates time its endpoints.
check() {
  mode=$1 label=$2 database=$3
  shift 3
  env RC_MODE=$mode RC_LABEL=$label RC_WORK=$WORK RC_ENDPOINTS=$WORK/endpoints_extracted.tsv STAGE_INPUT=$database "$@" \
    $OPENROAD -log "$WORK/check_$label.log" scripts/rc/check.tcl > /dev/null
  grep -E "^$label(:| against)" "$WORK/check_$label.log"
}
check extracted extracted "$ROUTED_DB" RC_SPEF=$ROUTED_SPEF
check estimate platform "$GLOBAL_DB"
check estimate fitted "$GLOBAL_DB" RC_WIRE_RC=$OUTPUT
check estimate platform_clocks "$GLOBAL_DB" RC_CLOCK_SPEF=$ROUTED_SPEF
check estimate fitted_clocks "$GLOBAL_DB" RC_WIRE_RC=$OUTPUT RC_CLOCK_SPEF=$ROUTED_SPEF
check placement placement_platform "$GLOBAL_DB"
check placement placement_fitted "$GLOBAL_DB" RC_WIRE_RC=$OUTPUT
check extract extract "$ROUTED_DB" RC_WIRE_RC=$OUTPUT RC_SPEF=$ROUTED_SPEF
