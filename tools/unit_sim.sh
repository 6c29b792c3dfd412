#!/usr/bin/env bash
# usage: unit_sim.sh LOG TOP FILE...
# a unit testbench TOP in poppy, four-state, with its output in LOG; the status is the simulator's
set -u
log=$1
top=$2
shift 2
poppy sim "$@" --top "$top" --timescale 1ns/1ps > "$log" 2>&1
