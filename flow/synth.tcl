# foix_hce synthesis, run by OpenROAD-flow-scripts as its SYNTH_SCRIPT

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)
scratchpad -set flatten.separator $::env(SYNTH_HIER_SEPARATOR)

# Coarse and fine synthesis, flat: the passes of Yosys's synth -flatten
# -noabc with the Kogge-Stone adder map, written out so that every opt pass
# runs with -keepdc. Registers without a reset power up undefined, and
# opt_merge would otherwise merge two of them whose inputs are the same:
# run 16 merged 384 of the 512 H2D payload bits with others (payload bit 70
# took bit 6's flop) and as many of the checker's expected payload bits.
# The merged flop equals both RTL registers only from their first load,
# so the equivalence with the RTL, which starts both designs from matching
# states, could pair neither and left 384 outputs unproven.
if {$::env(SYNTH_ARGS) ne "-noabc"} {
  error "synth.tcl: written for SYNTH_ARGS = -noabc, not '$::env(SYNTH_ARGS)'"
}
# coarse (Tcl's own proc shadows the Yosys command)
yosys proc
check
flatten
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
fsm
opt -keepdc
wreduce
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap
opt_clean
# fine
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -keepdc
hierarchy -check
check
chformal -remove
delete t:\$print
opt -purge -keepdc

# latches
techmap -map $::env(LATCH_MAP_FILE)

# Clock gates go in while the flops still carry their enables. The gate's
# test enable is tied low here and joined to scan_en with the scan flops.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Flops are named after the register bit they hold, so that equivalence
# can pair them with the RTL.
splitnets
# Tcl's own rename shadows the Yosys command
yosys rename -wire t:\$_*DFF*

# flops, then logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt -keepdc
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge

# ties and pass-through buffers
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
