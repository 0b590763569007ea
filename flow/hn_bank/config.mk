RTL_PACKAGES := rtl/hn_pkg.sv
RTL_FILES := rtl/hn_sync.sv rtl/hn_clock_gate.sv rtl/hn_sram.sv $(sort $(wildcard rtl/hn_bank*.sv))
MACROS := fakeram_256x64

# synthesis
CLOCK_PERIOD_PS := 1111
SYNTH_VT := LVT RVT
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_L
CLOCK_GATE_MIN := 8

# constraints: the flow times the functional mode, CI reads every mode
FLOW_SDC_FILE := constraints/hn_bank/func.sdc
MODES := func fold shift

# floorplan
export FLOOR_UTILIZATION := 0.54
export FLOOR_ASPECT := 1.6
