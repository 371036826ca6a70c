#!/usr/bin/env bash
# Four-state simulation in poppy, which compiles and runs at once
# Usage: tools/sim_fourstate.sh --files LIST.f --top TOP --log LOG [--timescale U/P]
#        [--cache DIR] [--build-threads N] [--random-start SEED --random-start-module MODULE]
#        [-DNAME[=VALUE] ...] [+PLUSARG ...]
# Exits with the simulator's status: 1 on $error or a failed assertion.
set -u

files=""
top=""
log=""
timescale=1ns/1ps
cache=""
build_threads=4
seed=""
seed_module=""
words=()
while [[ $# -gt 0 ]]; do
    case $1 in
        --files) files=${2:?--files needs a value}; shift 2 ;;
        --top) top=${2:?--top needs a value}; shift 2 ;;
        --log) log=${2:?--log needs a value}; shift 2 ;;
        --timescale) timescale=${2:?--timescale needs a value}; shift 2 ;;
        --cache) cache=${2:?--cache needs a value}; shift 2 ;;
        --build-threads) build_threads=${2:?--build-threads needs a value}; shift 2 ;;
        --random-start) seed=${2:?--random-start needs a seed}; shift 2 ;;
        --random-start-module) seed_module=${2:?--random-start-module needs a value}; shift 2 ;;
        -D*|+*) words+=("$1"); shift ;;
        *) echo "sim_fourstate: unknown argument '$1'" >&2; exit 2 ;;
    esac
done

if [[ -z $files || -z $top || -z $log ]]; then
    echo "sim_fourstate: --files, --top and --log are required" >&2
    exit 2
fi
if [[ ! -r $files ]]; then
    echo "sim_fourstate: no file list $files" >&2
    exit 2
fi
if [[ -n $seed && -z $seed_module ]]; then
    echo "sim_fourstate: --random-start needs --random-start-module" >&2
    exit 2
fi

# Specify blocks of the kit's cell models stay off
command=(poppy sim -f "$files" --top "$top" --timescale "$timescale" -nospecify
    --threads 1 --build-threads "$build_threads")
if [[ -n $cache ]]; then
    command+=(--cache "$cache")
fi

# Random start: the module runs two-state from random values
if [[ -n $seed ]]; then
    command+=(--two-state="random:$seed" --two-state-module "$seed_module")
fi

mkdir -p "$(dirname "$log")"
exec "${command[@]}" "${words[@]}" > "$log" 2>&1
