#!/usr/bin/env bash
# Runs each make target in turn, goes on after a failure, and ends with the tally.
#
# With --lane, the targets form lanes that run side by side, each in its own order. A word NAME=VALUE in a
# lane is passed to make for the lane's later targets, which is how each lane gets its share of the threads.
# TARGET@A,B waits until A and B have passed, and fails without running if either failed, so that no lane
# rebuilds a stage that another lane is building or could not build. TARGET+A waits only until A has ended.
set -u -f

# LANES
lanes=()
if [[ ${1:-} == --lane ]]; then
    lane=""
    for word in "$@"; do
        if [[ $word == --lane ]]; then
            [[ -n $lane ]] && lanes+=("$lane")
            lane=" "
        else
            lane+="$word "
        fi
    done
    [[ -n $lane ]] && lanes+=("$lane")
else
    lanes=("$*")
fi

# STEPS
# Every awaited target must be a step, no target may come twice, and the waits must not form a loop.
awaited_of() {
    local list=${1#*[@+]}
    echo "${list//,/ }"
}

declare -A lane_of=()
order=()
edges=""
for index in "${!lanes[@]}"; do
    previous=""
    for word in ${lanes[$index]}; do
        [[ $word == *=* && $word != *[@+]* ]] && continue
        target=${word%%[@+]*}
        [[ -z ${lane_of[$target]:-} ]] || { echo "run_steps: $target is given twice" >&2; exit 2; }
        lane_of[$target]=$index
        order+=("$target")
        [[ -n $previous ]] && edges+="$previous $target"$'\n'
        previous=$target
        if [[ $word == *[@+]* ]]; then
            for awaited in $(awaited_of "$word"); do
                edges+="$awaited $target"$'\n'
            done
        fi
    done
done
for word in ${lanes[*]}; do
    [[ $word == *[@+]* ]] || continue
    for awaited in $(awaited_of "$word"); do
        [[ -n ${lane_of[$awaited]:-} ]] || { echo "run_steps: $word waits for $awaited, which is no step" >&2; exit 2; }
    done
done
if [[ -n $edges ]] && ! tsort <<< "$edges" > /dev/null 2>&1; then
    echo "run_steps: the waits form a loop" >&2
    exit 2
fi

results=$(mktemp -d)
trap 'rm -rf "$results"' EXIT
side_by_side=$(( ${#lanes[@]} > 1 ))

# A step that runs beside others keeps its output until it ends, then prints it whole.
run_step() {
    local target=$1
    shift
    local start status verdict
    start=$(date +%s)
    if [[ $side_by_side -eq 1 ]]; then
        make --no-print-directory "$@" "$target" > "$results/$target.log" 2>&1
        status=$?
    else
        echo "=== make $target"
        make --no-print-directory "$@" "$target"
        status=$?
    fi
    verdict=PASS
    [[ $status -eq 0 ]] || verdict=FAIL
    finish "$target" "$verdict" "$(( $(date +%s) - start ))" ""
}

finish() {
    local target=$1 verdict=$2 seconds=$3 reason=$4
    {
        flock 9
        if [[ $side_by_side -eq 1 ]]; then
            echo "=== make $target"
            [[ -n $reason ]] && echo "$reason"
            [[ -f $results/$target.log ]] && cat "$results/$target.log"
        fi
        echo "=== $verdict $target ($seconds s)"
    } 9> "$results/print.lock"
    echo "$verdict" > "$results/$target.verdict"
}

# The awaited steps' verdicts: the first failure among those that must pass, else nothing.
await() {
    local needs_pass=$1 awaited
    shift
    for awaited in "$@"; do
        while [[ ! -f $results/$awaited.verdict ]]; do sleep 2; done
        if [[ $needs_pass -eq 1 && $(< "$results/$awaited.verdict") != PASS ]]; then
            echo "$awaited"
            return
        fi
    done
}

run_lane() {
    local make_args=() word target failed
    for word in $1; do
        if [[ $word == *=* && $word != *[@+]* ]]; then
            make_args+=("$word")
            continue
        fi
        target=${word%%[@+]*}
        failed=""
        if [[ $word == *@* ]]; then
            failed=$(await 1 $(awaited_of "$word"))
        elif [[ $word == *+* ]]; then
            await 0 $(awaited_of "$word")
        fi
        if [[ -n $failed ]]; then
            finish "$target" FAIL 0 "not run, because $failed failed"
        else
            run_step "$target" "${make_args[@]}"
        fi
    done
}

# RUN
start=$(date +%s)
for lane in "${lanes[@]}"; do
    run_lane "$lane" &
done
wait

passed=0
failed=0
failed_names=()
for target in "${order[@]}"; do
    if [[ $(< "$results/$target.verdict") == PASS ]]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failed_names+=("$target")
    fi
done
[[ $failed -eq 0 ]] || echo "failed: ${failed_names[*]}"
echo "$passed passed, $failed failed, $(( $(date +%s) - start )) s"
[[ $failed -eq 0 ]]
