#!/bin/sh
# Build machine and tool versions, for the run records.
echo "date: $(date -u '+%Y-%m-%d %H:%M UTC')"
echo "cpu: $(grep -m1 'model name' /proc/cpuinfo | cut -d: -f2- | sed 's/^ *//'), family $(grep -m1 'cpu family' /proc/cpuinfo | cut -d: -f2 | tr -d ' '), model $(grep -m1 '^model\s*:' /proc/cpuinfo | cut -d: -f2 | tr -d ' '), $(nproc) CPUs"
echo "memory: $(awk '/MemTotal/ {printf "%.0f GiB", $2 / 1048576}' /proc/meminfo)"
echo "os: $(. /etc/os-release && echo "$PRETTY_NAME")"
echo "openroad: $(openroad -version 2>&1 | head -n 1)"
echo "yosys: $(yosys -V 2>&1 | head -n 1)"
echo "signoff: $(signoff --version 2>&1 | head -n 1)"
echo "verilator: $(verilator --version 2>&1 | head -n 1)"
echo "klayout: $(klayout -v 2>&1 | head -n 1)"
echo "python: $(python3 --version 2>&1)"
