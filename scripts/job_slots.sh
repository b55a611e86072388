# ============================================================================
# job_slots.sh
# Job slots from make's jobserver
# ============================================================================
# Sourced by the check scripts. A check that make starts already holds one
# slot. Each further build or simulation that it runs beside the first takes
# a slot from the jobserver fifo named in MAKEFLAGS (GNU make 4.4) and gives
# it back when it ends. Without a jobserver both calls do nothing.

job_slot_fifo=$(sed -nE 's/.*--jobserver-auth=fifo:([^ ]+).*/\1/p' <<< "${MAKEFLAGS:-}")
job_slot_token=""

# wait for a slot
job_slot_take() {
    [ -n "$job_slot_fifo" ] || return 0
    if ! LC_ALL=C IFS= read -r -d '' -n 1 job_slot_token 2> /dev/null <> "$job_slot_fifo"; then
        echo "job_slots: no slot from $job_slot_fifo, running without one" >&2
        job_slot_token=""
        return 1
    fi
}

# return the slot taken, if any
job_slot_give() {
    [ -n "$job_slot_fifo" ] && [ -n "$job_slot_token" ] || return 0
    printf '%s' "$job_slot_token" 1<> "$job_slot_fifo"
    job_slot_token=""
}
