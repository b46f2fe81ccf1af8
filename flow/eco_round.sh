#!/bin/bash
# One ECO round (called by make eco for each round, with ECO_ROUND, ECO_REROUTE, ECO_ANTENNA_ROUNDS,
# BUILD_DIR and OPENROAD_RUN, the OpenROAD command, in the environment)
#
# ECO_REROUTE=all: one session of flow/eco.tcl repairs, routes the whole netlist, runs the antenna
# rounds and finishes.
# ECO_REROUTE=changed: every detailed route runs in a session of its own, since in runs a36 to a38 a
# detailed route that followed another detailed_route call in the same session stalled (record "Runs
# a38 and a39"):
#  1. flow/eco.tcl repairs and routes the changed nets (ECO_STOP=detailed), writing
#     eco/roundN_detailed.odb and the router's report eco/roundN_detailed.rpt;
#  2. flow/reroute.tcl routes again, in up to REROUTE_SESSIONS sessions (4), every net within 2 um of
#     a violation that is left, until none is;
#  3. each antenna round is a resumed session of flow/eco.tcl (ECO_RESUME=detailed, one antenna round,
#     its router bounded to ECO_ANTENNA_ITERATIONS iterations, 8), followed by step 2;
#  4. a last resumed session with no antenna round fills, extracts and writes the round's results.
set -u
: "${ECO_ROUND:?}" "${BUILD_DIR:?}" "${OPENROAD_RUN:?}"
stem=$BUILD_DIR/eco/round$ECO_ROUND
violations() {
    grep -c "violation type" "${stem}_detailed.rpt" || true
}
reroute() {
    local tag=$1 session
    for session in $(seq 1 "${REROUTE_SESSIONS:-4}"); do
        [ "$(violations)" -eq 0 ] && return 0
        echo "Round $ECO_ROUND, $tag: $(violations) violations left; rerouting near them (session $session)"
        REROUTE_DB=${stem}_detailed.odb REROUTE_REPORT=${stem}_detailed.rpt \
            $OPENROAD_RUN -log ${stem}_${tag}_reroute$session.log flow/reroute.tcl
        case $? in
            0|2) ;;
            *) echo "flow/reroute.tcl failed on ${stem}_detailed.odb"; return 1 ;;
        esac
    done
    if [ "$(violations)" -ne 0 ]; then
        echo "Round $ECO_ROUND, $tag: $(violations) router violations left after ${REROUTE_SESSIONS:-4} sessions"
        return 1
    fi
}
if [ "${ECO_REROUTE:-}" != changed ]; then
    exec $OPENROAD_RUN -log $stem.log flow/eco.tcl
fi
# ECO_ROUND_FROM=reroute starts at step 2, on the round's saved route and report
if [ "${ECO_ROUND_FROM:-route}" = route ]; then
    ECO_STOP=detailed ECO_ROUTE_PASSES=1 $OPENROAD_RUN -log $stem.log flow/eco.tcl || exit 1
fi
reroute route || exit 1
for antenna in $(seq 1 "${ECO_ANTENNA_ROUNDS:-0}"); do
    ECO_RESUME=detailed ECO_STOP=detailed ECO_ANTENNA_ROUNDS=1 ROUTE_ITERATIONS=${ECO_ANTENNA_ITERATIONS:-8} \
        $OPENROAD_RUN -log ${stem}_antenna$antenna.log flow/eco.tcl || exit 1
    reroute antenna$antenna || exit 1
done
ECO_RESUME=detailed ECO_ANTENNA_ROUNDS=0 $OPENROAD_RUN -log ${stem}_finish.log flow/eco.tcl
