# scan shift through every chain of the stitched netlists
# The array run holds the tile netlist in every tile and shifts all 22 chains, which takes about
# 15 minutes to build on three threads (THREADS). SCAN_ARRAY_TILES = model puts a shift register of
# each tile chain's length in place of the tile netlist.

SCAN_TILE_NETLIST ?= build/fea_tile/scan/fea_tile.v
SCAN_TILE_CHAINS ?= build/fea_tile/scan/chains.tsv
SCAN_ARRAY_NETLIST ?= build/fea_array/scan/fea_array.v
SCAN_ARRAY_CHAINS ?= build/fea_array/scan/chains.tsv
SCAN_ARRAY_TILES ?= netlist

scan_shift_env := PLATFORM_DIR=$(PLATFORM_DIR) SCAN_TILE_NETLIST=$(SCAN_TILE_NETLIST) \
  SCAN_TILE_CHAINS=$(SCAN_TILE_CHAINS) SCAN_ARRAY_NETLIST=$(SCAN_ARRAY_NETLIST) SCAN_ARRAY_CHAINS=$(SCAN_ARRAY_CHAINS) \
  SCAN_ARRAY_TILES=$(SCAN_ARRAY_TILES)

# A run ended by a signal it cannot catch still leaves a line in the output.
scan_shift_status = || { status=$$?; echo "FAIL $@: run.sh ended with status $$status"; exit 1; }

.PHONY: scan-shift-tile scan-shift-array
scan-shift-tile:
	$(scan_shift_env) tests/scan/run.sh tile $(scan_shift_status)

scan-shift-array:
	$(scan_shift_env) tests/scan/run.sh array $(scan_shift_status)
