#!/usr/bin/env bash
# Runs each make target in turn, goes on after a failure, and ends with the tally.
#
# With --threads TOTAL, targets run side by side within TOTAL threads. Each --group N starts a group whose
# targets take N threads each, and its words NAME=VALUE are passed to make for them. TARGET@A,B waits until A
# and B have passed, and fails without running if either failed, so that no target rebuilds a stage that
# another is building or could not build. TARGET+A waits only until A has ended, and TARGET@A+B does both.
# Targets start in the order given as their waits and the free threads allow, and one that waits only for
# threads holds back those after it.
set -u -f

# STEPS
declare -A threads_of=() args_of=() needs_of=() follows_of=()
order=()
total=0
group_threads=1
group_args=""
if [[ ${1:-} == --threads ]]; then
    total=${2:?}
    shift 2
fi
while [[ $# -gt 0 ]]; do
    word=$1
    shift
    if [[ $word == --group ]]; then
        group_threads=${1:?}
        group_args=""
        shift
        continue
    fi
    if [[ $word == *=* && $word != *[@+]* ]]; then
        group_args+="$word "
        continue
    fi
    target=${word%%[@+]*}
    [[ -z ${threads_of[$target]:-} ]] || { echo "run_steps: $target is given twice" >&2; exit 2; }
    order+=("$target")
    threads_of[$target]=$group_threads
    args_of[$target]=$group_args
    needs_of[$target]=""
    follows_of[$target]=""
    case $word in
        *@*+*)
            needs=${word#*@}
            needs_of[$target]=${needs%%+*}
            follows_of[$target]=${word#*+}
            ;;
        *@*) needs_of[$target]=${word#*@} ;;
        *+*) follows_of[$target]=${word#*+} ;;
    esac
done

# Every awaited target must be a step, and the waits must not form a loop.
edges=""
for target in "${order[@]}"; do
    for awaited in ${needs_of[$target]//,/ } ${follows_of[$target]//,/ }; do
        [[ -n ${threads_of[$awaited]:-} ]] || { echo "run_steps: $target waits for $awaited, which is no step" >&2; exit 2; }
        edges+="$awaited $target"$'\n'
    done
    if [[ $total -gt 0 && ${threads_of[$target]} -gt $total ]]; then
        echo "run_steps: $target needs ${threads_of[$target]} threads of $total" >&2
        exit 2
    fi
done
if [[ -n $edges ]] && ! tsort <<< "$edges" > /dev/null 2>&1; then
    echo "run_steps: the waits form a loop" >&2
    exit 2
fi

results=$(mktemp -d)
trap 'rm -rf "$results"' EXIT

# A step that runs beside others keeps its output until it ends, then prints it whole.
run_step() {
    local target=$1 start status verdict
    start=$(date +%s)
    if [[ $total -gt 0 ]]; then
        make --no-print-directory ${args_of[$target]} "$target" > "$results/$target.log" 2>&1
        status=$?
    else
        echo "=== make $target"
        make --no-print-directory ${args_of[$target]} "$target"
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
        if [[ $total -gt 0 ]]; then
            echo "=== make $target"
            [[ -n $reason ]] && echo "$reason"
            [[ -f $results/$target.log ]] && cat "$results/$target.log"
        fi
        echo "=== $verdict $target ($seconds s)"
    } 9> "$results/print.lock"
    echo "$verdict" > "$results/$target.verdict"
}

verdict_of() {
    [[ -f $results/$1.verdict ]] && cat "$results/$1.verdict"
}

# RUN
start=$(date +%s)
if [[ $total -eq 0 ]]; then
    for target in "${order[@]}"; do
        run_step "$target"
    done
else
    free=$total
    pending=("${order[@]}")
    running=()
    while [[ ${#pending[@]} -gt 0 || ${#running[@]} -gt 0 ]]; do
        still_running=()
        for target in "${running[@]}"; do
            if [[ -n $(verdict_of "$target") ]]; then
                free=$((free + threads_of[$target]))
            else
                still_running+=("$target")
            fi
        done
        running=("${still_running[@]}")

        # The first failed target that must pass, or "wait" while any awaited target runs on.
        still_pending=()
        held=0
        for target in "${pending[@]}"; do
            blocker=""
            for awaited in ${needs_of[$target]//,/ } ${follows_of[$target]//,/ }; do
                verdict=$(verdict_of "$awaited")
                if [[ -z $verdict ]]; then
                    blocker=wait
                    break
                fi
                if [[ $verdict != PASS && ,${needs_of[$target]}, == *,$awaited,* ]]; then
                    blocker=$awaited
                    break
                fi
            done
            if [[ $blocker == wait ]]; then
                still_pending+=("$target")
            elif [[ -n $blocker ]]; then
                finish "$target" FAIL 0 "not run, because $blocker failed"
            elif [[ $held -eq 0 && ${threads_of[$target]} -le $free ]]; then
                free=$((free - threads_of[$target]))
                running+=("$target")
                run_step "$target" &
            else
                held=1
                still_pending+=("$target")
            fi
        done
        pending=("${still_pending[@]}")
        sleep 1
    done
    wait
fi

passed=0
failed=0
failed_names=()
for target in "${order[@]}"; do
    if [[ $(verdict_of "$target") == PASS ]]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failed_names+=("$target")
    fi
done
[[ $failed -eq 0 ]] || echo "failed: ${failed_names[*]}"
echo "$passed passed, $failed failed, $(( $(date +%s) - start )) s"
[[ $failed -eq 0 ]]
