#!/bin/sh
# =============================================================================
# memory_check.sh : memory and swap against a run's need
# =============================================================================

need=$1
have=$(awk '/^(MemTotal|SwapTotal):/ {kb += $2} END {printf "%d", kb / 1048576}' /proc/meminfo)
if [ "$have" -lt "$need" ]; then
  echo "memory_check: $have GB of memory and swap, the run needs $need GB" >&2
  exit 1
fi
echo "memory_check: $have GB of memory and swap, the run needs $need GB"
