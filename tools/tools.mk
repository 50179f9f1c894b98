# Tool command lines

# Synthesis
SYNTHESIZE = gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl

# Layout stages and the layout picture
LAYOUT = laypnr -exit
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit

# Placed netlist against the RTL
EQUIVALENCE = tools/equiv.sh

# Four-state reset check
XCHECK = tools/xcheck.sh

# Scan shift simulation
SCAN_FLUSH = tools/scan_flush.sh

# Sign-off
SIGNOFF = signoff
