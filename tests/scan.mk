# Scan shift simulation

SCAN_LAYER_NETLIST ?= build/hru_layer/6_final.v
SCAN_TOP_NETLIST ?= build/hru/6_final.v
SCAN_LAYER_LOGS ?= build/hru_layer/logs
SCAN_TOP_LOGS ?= build/hru/logs
SCAN_SIMULATOR ?= icarus

.PHONY: scan-shift-hru_layer scan-shift-hru

# Shift through the partition's chains
scan-shift-hru_layer:
	tests/scan_shift.sh hru_layer --layer-netlist $(SCAN_LAYER_NETLIST) --layer-logs $(SCAN_LAYER_LOGS) \
	  --simulator $(SCAN_SIMULATOR)

# Shift through the top's chains, with the partition's netlist in its eight instances
scan-shift-hru:
	tests/scan_shift.sh hru --top-netlist $(SCAN_TOP_NETLIST) --layer-netlist $(SCAN_LAYER_NETLIST) \
	  --top-logs $(SCAN_TOP_LOGS) --layer-logs $(SCAN_LAYER_LOGS) --simulator $(SCAN_SIMULATOR)
