#!/usr/bin/env bash
# make signoff's flows and steps within a memory and thread budget
#
# Run as: signoff_schedule.sh --table FILE --logs DIR --memory GB --threads N
#             --flow "COMMAND" --step "COMMAND" [--dry-run SECONDS_PER_MINUTE [--fail "NAME..."]] PLAN
# A line of PLAN is a level: its name, chain or beside, its flow's GB, threads and minutes, and its
# steps. Its flow is the target signoff-flow-LEVEL. A dry run sleeps for each job's minutes instead
# of running COMMAND, and the jobs named by --fail exit with 1.
set -u

table=""
logs=""
memory_budget=""
thread_budget=""
flow_command=""
step_command=""
dry_run=""
dry_fail=""
while [ $# -gt 1 ]; do
    case $1 in
        --table) table=$2 ;;
        --logs) logs=$2 ;;
        --memory) memory_budget=$2 ;;
        --threads) thread_budget=$2 ;;
        --flow) flow_command=$2 ;;
        --step) step_command=$2 ;;
        --dry-run) dry_run=$2 ;;
        --fail) dry_fail=$2 ;;
        *) echo "signoff schedule: unknown option $1"; exit 2 ;;
    esac
    shift 2
done
plan=${1:-}
for value in "$table" "$logs" "$memory_budget" "$thread_budget" "$flow_command" "$step_command" "$plan"; do
    [ -n "$value" ] || { echo "signoff schedule: missing option or plan"; exit 2; }
done
[ -f "$plan" ] || { echo "signoff schedule: no plan $plan"; exit 2; }
[ -f "$table" ] || { echo "signoff schedule: no table $table"; exit 2; }

# Memory is counted in MB, so that the shell's integer arithmetic serves
megabytes() {
    awk -v gigabytes="$1" 'BEGIN { printf "%d", gigabytes * 1024 + 0.5 }'
}

gigabytes() {
    awk -v megabytes="$1" 'BEGIN { printf "%.1f", megabytes / 1024 }'
}

is_number() {
    [[ $1 =~ ^[0-9]+(\.[0-9]+)?$ ]]
}

is_number "$memory_budget" && [[ $thread_budget =~ ^[1-9][0-9]*$ ]] \
    || { echo "signoff schedule: the budget must be a number of GB and of threads"; exit 2; }
memory_limit=$(megabytes "$memory_budget")

# Table of declared needs
# A name takes the first row whose pattern matches it.
patterns=()
pattern_memory=()
pattern_threads=()
pattern_minutes=()
line_number=0
while read -r pattern memory threads minutes rest; do
    line_number=$((line_number + 1))
    case $pattern in ''|'#'*) continue ;; esac
    if ! is_number "${memory:-}" || ! [[ ${threads:-} =~ ^[1-9][0-9]*$ ]] || ! is_number "${minutes:-}"; then
        echo "signoff schedule: $table line $line_number is not a pattern, GB, threads and minutes"
        exit 2
    fi
    patterns+=("$pattern")
    pattern_memory+=("$(megabytes "$memory")")
    pattern_threads+=("$threads")
    pattern_minutes+=("$minutes")
done < "$table"

# Flows and steps in report order
declare -A job_level job_kind job_memory job_threads job_minutes job_state job_process
jobs=()
levels=()
chain=()
beside=()
errors=0
while read -r level mode memory threads minutes steps; do
    case $level in ''|'#'*) continue ;; esac
    case $mode in
        chain) chain+=("signoff-flow-$level") ;;
        beside) beside+=("signoff-flow-$level") ;;
        *) echo "signoff schedule: level $level is neither chain nor beside"; exit 2 ;;
    esac
    levels+=("$level")
    flow=signoff-flow-$level
    for name in "$flow" $steps; do
        if [ -n "${job_level[$name]:-}" ]; then
            echo "signoff schedule: $name is listed twice"
            errors=$((errors + 1))
            continue
        fi
        jobs+=("$name")
        job_level[$name]=$level
        job_kind[$name]=step
        job_state[$name]=waiting
        if [ "$name" = "$flow" ]; then
            job_kind[$name]=$mode
            if is_number "${memory:-}" && [[ ${threads:-} =~ ^[1-9][0-9]*$ ]] && is_number "${minutes:-}"; then
                job_memory[$name]=$(megabytes "$memory")
                job_threads[$name]=$threads
                job_minutes[$name]=$minutes
            else
                echo "signoff schedule: level $level declares no GB, threads and minutes for its flow"
                errors=$((errors + 1))
                continue
            fi
        fi
        for index in "${!patterns[@]}"; do
            [ "${job_kind[$name]}" = step ] || break
            # shellcheck disable=SC2254
            case $name in
                ${patterns[$index]})
                    job_memory[$name]=${pattern_memory[$index]}
                    job_threads[$name]=${pattern_threads[$index]}
                    job_minutes[$name]=${pattern_minutes[$index]}
                    break ;;
            esac
        done
        if [ -z "${job_memory[$name]:-}" ]; then
            echo "signoff schedule: $table declares nothing for $name"
            errors=$((errors + 1))
        elif [ "${job_memory[$name]}" -gt "$memory_limit" ] || [ "${job_threads[$name]}" -gt "$thread_budget" ]; then
            echo "signoff schedule: $name declares $(gigabytes "${job_memory[$name]}") GB" \
                "and ${job_threads[$name]} threads, over the budget of $memory_budget GB and $thread_budget threads," \
                "so $([ "${job_kind[$name]}" = step ] && echo "it would never start" || echo "the budget cannot be kept")"
            errors=$((errors + 1))
        fi
    done
done < "$plan"
[ ${#levels[@]} -gt 0 ] || { echo "signoff schedule: the plan has no level"; exit 2; }
[ $errors -eq 0 ] || exit 2

# Room kept for the flows
# A flow is never held back. The chain's flows run one at a time, so room is kept for the largest
# chain flow that has not ended, and for every beside flow that has not ended. A step that starts
# can then never be pushed over the budget by a flow that starts after it.
flow_reserve() {
    local name memory=0 threads=0 chain_memory=0 chain_threads=0
    for name in "${beside[@]}"; do
        [ "${job_state[$name]}" = ended ] && continue
        memory=$((memory + job_memory[$name]))
        threads=$((threads + job_threads[$name]))
    done
    for name in "${chain[@]}"; do
        [ "${job_state[$name]}" = ended ] && continue
        [ "${job_memory[$name]}" -gt $chain_memory ] && chain_memory=${job_memory[$name]}
        [ "${job_threads[$name]}" -gt $chain_threads ] && chain_threads=${job_threads[$name]}
    done
    reserved_memory=$((memory + chain_memory))
    reserved_threads=$((threads + chain_threads))
}

flow_reserve
if [ $reserved_memory -gt "$memory_limit" ]; then
    echo "signoff schedule: the flows alone declare $(gigabytes $reserved_memory) GB, over the budget of $memory_budget GB"
    exit 2
fi
if [ $reserved_threads -gt "$thread_budget" ]; then
    echo "signoff schedule: note: the flows alone declare $reserved_threads threads, over $thread_budget;" \
        "so no step starts until enough of them have ended"
fi

mkdir -p "$logs"
trace=$logs/schedule.log
: > "$trace"
step_memory=0
step_threads=0

# Start a flow or step
# The job writes its own start and end to the trace, from its own process, so that a check of the
# trace does not rest on the scheduler's count.
run_job() {
    local name=$1
    if [ -z "$dry_run" ]; then
        if [ "${job_kind[$name]}" = step ]; then
            $step_command "$name"
        else
            $flow_command "$name"
        fi
    else
        sleep "$(awk -v minutes="${job_minutes[$name]}" -v scale="$dry_run" 'BEGIN { printf "%.3f", minutes * scale }')"
        echo "dry run of $name"
        ! [[ " $dry_fail " == *" $name "* ]]
    fi
}

start_job() {
    local name=$1
    rm -f "$logs/$name.log" "$logs/$name.status"
    if [ "${job_kind[$name]}" = step ]; then
        step_memory=$((step_memory + job_memory[$name]))
        step_threads=$((step_threads + job_threads[$name]))
    fi
    echo "=== $(date +%T) $name started: $(gigabytes "${job_memory[$name]}") GB, ${job_threads[$name]} threads;" \
        "steps $(gigabytes $step_memory) GB, $step_threads threads; kept for flows $(gigabytes $reserved_memory) GB," \
        "$reserved_threads threads"
    if [ "${job_kind[$name]}" = chain ]; then
        {
            echo "$(date +%s.%N) start $name" >> "$trace"
            run_job "$name" 2>&1 | tee "$logs/$name.log"
            status=${PIPESTATUS[0]}
            echo "$(date +%s.%N) end $name $status" >> "$trace"
            echo "$status" > "$logs/$name.status"
        } &
    else
        {
            echo "$(date +%s.%N) start $name" >> "$trace"
            run_job "$name" > "$logs/$name.log" 2>&1
            status=$?
            echo "$(date +%s.%N) end $name $status" >> "$trace"
            echo "$status" > "$logs/$name.status"
        } &
    fi
    job_process[$name]=$!
    job_state[$name]=running
}

# A step fits when it, the running steps and the room kept for the flows stay within the budget
fits() {
    [ $((reserved_memory + step_memory + job_memory[$1])) -le "$memory_limit" ] \
        && [ $((reserved_threads + step_threads + job_threads[$1])) -le "$thread_budget" ]
}

# Steps whose flow has ended start longest first, so that the sign-off runs, which set the length
# of the step phase, are not held up behind short checks. Equal ones keep the plan's order.
start_order=()
while read -r minutes index name; do
    start_order+=("$name")
done < <(for index in "${!jobs[@]}"; do
    name=${jobs[$index]}
    [ "${job_kind[$name]}" = step ] && echo "${job_minutes[$name]} $index $name"
done | sort -k1,1gr -k2,2n)

# Flows in their order, each level's steps after its own flow
# The chain's next flow starts when the one before it ends. A beside flow starts when the chain
# reaches it, and the chain goes on at once.
next_flow=0
chain_running=""
poll=5
[ -n "$dry_run" ] && poll=0.02
while :; do
    for name in "${jobs[@]}"; do
        [ "${job_state[$name]}" = running ] || continue
        if [ -f "$logs/$name.status" ] || ! kill -0 "${job_process[$name]}" 2>/dev/null; then
            wait "${job_process[$name]}" 2>/dev/null
            [ -s "$logs/$name.status" ] || echo "lost" > "$logs/$name.status"
            job_state[$name]=ended
            if [ "${job_kind[$name]}" = step ]; then
                step_memory=$((step_memory - job_memory[$name]))
                step_threads=$((step_threads - job_threads[$name]))
            fi
            [ "$name" = "$chain_running" ] && chain_running=""
            echo "--- $(date +%T) $name ended with $(cat "$logs/$name.status")"
        fi
    done
    flow_reserve

    while [ -z "$chain_running" ] && [ $next_flow -lt ${#levels[@]} ]; do
        name=signoff-flow-${levels[$next_flow]}
        next_flow=$((next_flow + 1))
        start_job "$name"
        [ "${job_kind[$name]}" = chain ] && chain_running=$name
    done

    for name in "${start_order[@]}"; do
        [ "${job_state[$name]}" = waiting ] || continue
        [ "${job_state[signoff-flow-${job_level[$name]}]}" = ended ] || continue
        fits "$name" && start_job "$name"
    done

    remaining=0
    for name in "${jobs[@]}"; do
        [ "${job_state[$name]}" = ended ] || remaining=$((remaining + 1))
    done
    [ $remaining -eq 0 ] && break
    sleep "$poll"
done

# Report in the fixed order
# A chain flow's log was shown while it ran.
passed=0
failed=0
for name in "${jobs[@]}"; do
    echo "=== $name"
    [ "${job_kind[$name]}" = chain ] || cat "$logs/$name.log"
    if [ "$(cat "$logs/$name.status")" = 0 ]; then
        echo "--- $name: passed"
        passed=$((passed + 1))
    else
        echo "--- $name: FAILED"
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
