# Synthesis with leaf clock gates
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Mark the allocator loop registers
# Their enables stay at D, so they must never reach clockgate. Registers are
# marked before flattening, while each still drives the wire with its RTL
# name, and again once memories of such registers are mapped to flops.
yosys proc
setattr -set keep_enable_at_d 1 w:*_nogate* %ci1:+\[Q\] w:* %d

# Map register arrays to flops, a word per index
# Left to synth, memory_share merged the VC words of each array into one
# wide word, so the flops lost the names that equivalence with the RTL
# matches on (read_pointer[0][13] for read_pointer[1][6]).
memory_collect
memory_map
opt_clean

# Generic synthesis, flat
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine:check {*}$synth_args
setattr -set keep_enable_at_d 1 w:*_nogate* %ci1:+\[Q\] w:* %d
select -assert-min 1 a:keep_enable_at_d
tee -o $::env(REPORTS_DIR)/synth_loop_registers.txt select -count a:keep_enable_at_d

# Insert leaf clock gates
# clockgate takes no partial selection, so the marked registers get their
# enables back as multiplexers first. SE is tied low here and joined to
# scan_en when scan is inserted.
dffunmap -ce-only a:keep_enable_at_d
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:$::env(CLOCK_GATE_CELL)

# Remove what has no cells
chformal -remove
delete t:\$print
opt -purge

# Name registers after their RTL signals
splitnets
yosys rename -wire t:\$_*DFF*
opt_clean

# Map flops to LVT, without DFFHQx4, which has no scan twin
set lvt_flops [lindex $::env(WC_NLDM_DFF_LIB_FILE) 0]
dfflibmap -liberty $lvt_flops {*}$lib_dont_use_args
opt
setundef -zero

# Map logic to LVT only
set lvt_args {}
foreach lib $::env(LIB_FILES) {
  if { ![string match *SLVT* $lib] } {
    lappend lvt_args -liberty $lib
  }
}
abc -script $abc_script {*}$lvt_args {*}$lib_dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)

# Tie cells and buffered feedthroughs
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
