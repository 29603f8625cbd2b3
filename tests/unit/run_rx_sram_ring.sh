#!/usr/bin/env bash
exec "$(dirname "$0")/infra_bench.sh" rx_sram_ring "$@"
