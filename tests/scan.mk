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

# Shift through the top's chains with the hit-cap partition in its eight instances
# The top's cells are the frozen ones, so its chain lengths come from the frozen top's logs. The partition's
# folder must hold the change's own chain lengths under the names of the stitch, tree and scan logs.
SCAN_ECO_TOP_NETLIST ?= build/hru_eco/6_final.v
SCAN_ECO_LAYER_NETLIST ?= build/hru_layer_eco/6_final.v
SCAN_ECO_LAYER_LOGS ?= build/hru_layer_eco/scan_logs

.PHONY: scan-shift-hru_layer_eco scan-shift-hru_eco

# Shift through the hit-cap partition's chains
scan-shift-hru_layer_eco:
	tests/scan_shift.sh hru_layer --layer-netlist $(SCAN_ECO_LAYER_NETLIST) --layer-logs $(SCAN_ECO_LAYER_LOGS) \
	  --simulator $(SCAN_SIMULATOR) --out build/scan/hru_layer_eco

scan-shift-hru_eco:
	tests/scan_shift.sh hru --top-netlist $(SCAN_ECO_TOP_NETLIST) --layer-netlist $(SCAN_ECO_LAYER_NETLIST) \
	  --top-logs $(SCAN_TOP_LOGS) --layer-logs $(SCAN_ECO_LAYER_LOGS) --simulator $(SCAN_SIMULATOR) \
	  --out build/scan/hru_eco
