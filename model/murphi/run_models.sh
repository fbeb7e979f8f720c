#!/bin/bash
# Lunette-LL model checking

set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$model_dir/../.." && pwd)
work=${MODEL_BUILD_DIR:-$repo/build/model}
time_limit=${MODEL_TIME_LIMIT:-300}
threads=3
failures=0
runs=0
selected=("$@")

# Check the tools
for tool in rumur cc timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL: $tool not found (apt-get install -y rumur gcc coreutils)"
        exit 1
    fi
done
mkdir -p "$work" || exit 1

# Build and run one configuration.
# usage: check NAME MODEL EXPECT SETTING...
# EXPECT is "pass" or the text that the counterexample must print.
check() {
    local name=$1 model=$2 expect=$3
    shift 3

    # Run only the named checks when names are given
    if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " =~ " $name " ]]; then
        return
    fi
    runs=$((runs + 1))
    local source="$work/$name.m"
    cp "$model_dir/$model" "$source" || return 1

    # Apply the settings, each of which must match one constant
    local setting constant value
    for setting in "$@"; do
        constant=${setting%%=*}
        value=${setting#*=}
        if ! grep -q "^  $constant : " "$source"; then
            echo "FAIL $name: no constant $constant in $model"
            failures=$((failures + 1))
            return
        fi
        sed -i "s/^  $constant : .*;/  $constant : $value;/" "$source"
    done

    echo "running $name ($model $*)"
    if ! rumur --threads "$threads" --deadlock-detection stuck "$source" -o "$work/$name.c" > "$work/$name.rumur.log" 2>&1; then
        echo "FAIL $name: rumur could not translate the model"
        sed -n 1,5p "$work/$name.rumur.log"
        failures=$((failures + 1))
        return
    fi
    if ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread > "$work/$name.cc.log" 2>&1; then
        echo "FAIL $name: the verifier did not compile"
        sed -n 1,5p "$work/$name.cc.log"
        failures=$((failures + 1))
        return
    fi

    local start=$SECONDS status
    timeout "$time_limit" "$work/$name" > "$work/$name.log" 2>&1
    status=$?
    local seconds=$((SECONDS - start))
    local states
    states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$work/$name.log" | tail -1)

    if [ "$status" -eq 124 ]; then
        echo "FAIL $name: stopped after ${time_limit} s"
        failures=$((failures + 1))
    elif [ "$expect" = pass ]; then
        if [ "$status" -eq 0 ] && grep -q 'No error found' "$work/$name.log"; then
            echo "pass $name: $states in ${seconds} s"
        else
            echo "FAIL $name: exit $status, see $work/$name.log"
            grep -m2 -A2 'error trace for\|violated' "$work/$name.log"
            failures=$((failures + 1))
        fi
    else
        if [ "$status" -ne 0 ] && grep -q "$expect" "$work/$name.log"; then
            echo "pass $name: counterexample found ($expect), $states in ${seconds} s"
        else
            echo "FAIL $name: expected a counterexample with \"$expect\", exit $status"
            failures=$((failures + 1))
        fi
    fi
}

# Link protocol with every rule change
check protocol_faults link_protocol.m pass CHECK_LIVENESS=false
check protocol_traffic link_protocol.m pass FLITS_PER_END=2 FAULT_EVENTS=0 CHECK_LIVENESS=false
check protocol_vn_credits link_protocol.m pass VN0_TRAFFIC=true FAULT_EVENTS=0 CHECK_LIVENESS=false
check protocol_early_timer link_protocol.m pass EXACT_TIMER=false FAULT_EVENTS=0 CHECK_LIVENESS=false
check protocol_liveness link_protocol.m pass FAULT_EVENTS=0
check protocol_wrap link_protocol.m pass FLITS_PER_END=5 FAULT_EVENTS=0 CORRUPTION=false CHECK_LIVENESS=false

# Transmit pipeline
check tx_credits tx_pipeline.m pass CHECK_REPLAY=false CHECK_LIVENESS=false
check tx_credits_full_width tx_pipeline.m pass SLOTS=4 VNA_CREDITS=17 VNA_THRESHOLD=16 RETURN_MAX=4 \
    ROOM_MARGIN=0 CHECK_REPLAY=false CHECK_LIVENESS=false
check tx_replay tx_pipeline.m pass CHECK_CREDITS=false
check tx_combined tx_pipeline.m pass RETURN_MAX=1 CHECK_LIVENESS=false

# Each finding must still give its counterexample with its change undone
check finding_down_silence link_protocol.m "ack_ptr never passes what the partner received" \
    FIX_DOWN_SILENCE=false CHANNEL_DEPTH=3 FLITS_PER_END=1 CHECK_LIVENESS=false
check finding_init_kept link_protocol.m "ack_ptr never passes what the partner received" \
    FIX_INIT_KEPT=false CHECK_LIVENESS=false
check finding_init_answer link_protocol.m "liveness property .* violated" \
    FIX_INIT_ANSWER=false FLITS_PER_END=0 FAULT_EVENTS=0
check finding_totals_after_replay link_protocol.m "deadlock" \
    FIX_TOTALS_AFTER_REPLAY=false FAULT_EVENTS=0 CHECK_LIVENESS=false
check finding_retry_ack_check link_protocol.m "flit taken under a wrong sequence number" \
    FIX_RETRY_ACK_CHECK=false EXACT_TIMER=false FAULT_EVENTS=0 CHECK_LIVENESS=false
check finding_vna_threshold tx_pipeline.m "VNA credit counter underflow" \
    VNA_THRESHOLD=7 CHECK_REPLAY=false CHECK_LIVENESS=false
check finding_vna_threshold_full_width tx_pipeline.m "VNA credit counter underflow" \
    SLOTS=4 VNA_CREDITS=17 VNA_THRESHOLD=15 RETURN_MAX=4 ROOM_MARGIN=0 CHECK_REPLAY=false CHECK_LIVENESS=false
check finding_vn_threshold tx_pipeline.m "VN credit counter underflow" \
    VN_THRESHOLD=3 CHECK_REPLAY=false CHECK_LIVENESS=false
check finding_room_margin tx_pipeline.m "retry buffer overwrites an unacknowledged entry" \
    ROOM_MARGIN=5 CHECK_CREDITS=false CHECK_LIVENESS=false
check finding_replay_end tx_pipeline.m "flit sent under a sequence number the partner does not expect" \
    REPLAY_END_AT_REQUEST=true CHECK_CREDITS=false CHECK_LIVENESS=false

if [ "$runs" -eq 0 ]; then
    echo "FAIL: no check matches ${selected[*]}"
    exit 1
fi
if [ "$failures" -ne 0 ]; then
    echo "model checking FAILED: $failures run(s)"
    exit 1
fi
echo "model checking passed"
