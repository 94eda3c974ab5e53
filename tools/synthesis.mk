# Synthesis and equivalence bindings

# Both read the ASAP7 platform of the installed flow scripts.
export FLOW_HOME ?= /opt/orfs/flow

# $(SYNTHESIZE) OUT [SDC] [--units]
# Writes OUT/garcinia_ntt.v, OUT/hints and OUT/stages for the equivalence
# check, OUT/registers.tsv and OUT/reports. SDC defaults to
# constraints/func.sdc. --units keeps the units apart for a table of cells by
# unit, and its netlist serves that table only.
SYNTHESIZE  = gatesyn tools/synth.tcl

# $(EQUIVALENCE) NETLIST HINTS WORK
# Proves NETLIST, synthesized or scan-stitched, equal to the RTL with scan_en
# held at 0 and scan_out left out. HINTS is the hints folder of the synthesis
# behind NETLIST and WORK a scratch folder. Only exit 0 is a proof.
EQUIVALENCE = tclsh tools/equivalence.tcl
