#!/bin/sh
# ============================================================================
# empty_simulator.sh
# Simulator stand-in that passes and leaves an empty dump
# ============================================================================
for word in "$@"; do
  case $word in
    +vcd=*) : > "${word#+vcd=}" ;;
  esac
done
echo "BENCH PASS"
