#!/bin/bash
# Repair rounds on a routed database, each judged on its own extraction
#
# usage: eco/rounds.sh OUT START_DB FIRST MAX
#   OUT       folder of the rounds: round1, round2, ..., each with the extraction of its start (start/),
#             its misses and, where a round ran, its database (6_final.odb)
#   START_DB  the routed database that the first round starts from
#   FIRST     "always": the first round runs whatever its start's misses (the kit-update ECO);
#             "misses": only when the start's extraction finds one (the route repair)
#   MAX       the most rounds
# The environment carries the round's settings as eco/common.tcl reads them (ECO_THREADS, KIT_UPDATE_LIB,
# KIT_UPDATE_RCX, KIT_UPDATE_CAP_SCALE, ECO_CHANGE_LIMIT_PCT).
#
# A round repairs on the extracted wires with placement estimates on the nets that it changes, and on a
# repaired path those estimates can be tenths of a nanosecond better than the extraction of the routed
# result. So the result of each round is extracted and judged again (eco/misses.tcl: slew, capacitance, setup and hold endpoints and
# antenna nets), and a round follows while it finds a miss. OUT/result names the last database, OUT/judged
# the folder that holds its extraction, and OUT/rounds.txt the count of each round. The standard cells
# changed over all the rounds together stay within ECO_CHANGE_LIMIT_PCT of the start. Misses that remain
# after MAX rounds are printed and left to sign-off; any failed session stops the script.
set -euo pipefail
out=$1
db=$2
first=$3
max=$4
openroad="openroad -no_splash -exit"

judge() {
    ECO_EXTRACT_DB=$2 ECO_EXTRACT_OUT=$1/start ECO_START=$2 ECO_OUT=$1 $openroad eco/extract.tcl -log $1/logs/extract.log
    ECO_START=$2 ECO_OUT=$1 $openroad eco/misses.tcl -log $1/logs/misses.log
}

# lines in a file, 0 when there is none
count_lines() {
    if [ -f "$1" ]; then wc -l < "$1"; else echo 0; fi
}

# A round that stops on DRT-1231 names the pin's net in access_nets.txt and is started again, up to four
# times, in a new session that routes that net afresh (eco/eco.tcl); any other error stops the script.
round() {
    rm -f $1/access_nets.txt
    for attempt in 1 2 3 4 5; do
        listed=$(count_lines $1/access_nets.txt)
        if ECO_START=$2 ECO_OUT=$1 $openroad eco/eco.tcl -log $1/logs/eco_$attempt.log; then
            cp $1/logs/eco_$attempt.log $1/logs/eco.log
            return 0
        fi
        test "$(count_lines $1/access_nets.txt)" -gt "$listed" || return 1
        echo "round in $1, attempt $attempt stopped on DRT-1231: $(tail -n 1 $1/access_nets.txt)"
    done
    return 1
}

rm -rf $out
mkdir -p $out
ran=0
for ((k = 1; ; k++)); do
    dir=$out/round$k
    mkdir -p $dir/logs
    judge $dir $db > /dev/null
    misses=$(cat $dir/misses)
    echo "round $k: start $db, $misses misses on its extraction" | tee -a $out/rounds.txt
    if [ "$misses" = 0 ] && ! [ $k = 1 -a "$first" = always ]; then
        break
    fi
    if [ $k -gt "$max" ]; then
        echo "$misses misses remain after $max rounds; the database of round $max is kept" | tee -a $out/rounds.txt
        break
    fi
    round $dir $db
    ran=$k
    db=$dir/6_final.odb
done
echo "$db" > $out/result
echo "$dir" > $out/judged
if [ $ran -gt 1 ]; then
    tclsh eco/compare.tcl $out/round1/start.snapshot $out/round$ran/final.snapshot "$ECO_CHANGE_LIMIT_PCT" \
        | tee $out/compare.txt
fi
