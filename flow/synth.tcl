source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)
scratchpad -set flatten.separator $::env(SYNTH_HIER_SEPARATOR)

# COARSE
# Registers keep their RTL names for equivalence: state registers are not
# recoded (-nofsm), and no register moves into a memory read port (-nordff),
# where memory_map would rebuild it without its name.
synth -flatten -run :fine -nofsm -nordff {*}$::env(SYNTH_ARGS)
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# FINE
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)
chformal -remove
delete t:\$print
opt -purge

# Flops keep the names of their registers, which helps equivalence and the scan stage.
splitnets
yosys rename -wire t:*DFF*

if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}

# CLOCK GATES
# A flop whose synchronous reset overrides its enable would lose that reset once
# the enable moves into a clock gate, so reset is first folded into the enable
# ($_SDFFE_ to $_SDFFCE_), which keeps every gate open while its domain is in reset.
dfflegalize -cell {$_DFF_?_} 01 -cell {$_DFFE_??_} 01 -cell {$_SDFF_???_} 01 -cell {$_SDFFCE_????_} 01
opt -nodffe -nosdff

# Every group of enabled flops gets an ICG. SE is tied low here and is joined to
# scan_en by the scan stage, because an ICG held off would stop the shift clock.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# FLOPS AND LOGIC
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
