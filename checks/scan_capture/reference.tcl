yosys -import

set out $::env(CHECK_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# KIT CELLS AND MACROS
# The RTL instantiates a few kit cells and the SRAM macros, kept as black boxes.
foreach lib [list \
  $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $lib_dir/fakeram_256x128.lib \
  $lib_dir/fakeram_256x64.lib \
  $lib_dir/fakeram7_64x28.lib] {
  read_liberty -lib -overwrite $lib
}

# RTL
set list [open $::env(REFERENCE_FILES)]
set files [split [string trim [read $list]]]
close $list
read_slang --keep-hierarchy --ignore-assertions --top borneo_djr {*}$files
setattr -unset init
hierarchy -check -top borneo_djr
yosys proc
design -save elaborated

# STATE ENCODINGS
# Synthesis recodes the state registers that its FSM pass finds. The same
# pass on the same modules gives the code of every state.
memory -nowiden
opt -nodffe -nosdff
fsm -encfile $out/fsm_codes.txt
design -load elaborated

# REFERENCE MODEL
# Every register is kept, one flop a bit, so that each RTL bit can be loaded
# and read by name. Flops are never merged or dropped here, unlike synthesis,
# and array reads keep their own address registers.
memory -nowiden -nordff
setattr -mod -unset keep_hierarchy *
flatten
delete {t:$scopeinfo}
setattr -set keep 1 {t:$*dff*}
opt -noff -keepdc
techmap {t:$*dff*} {t:$bwmux} {t:$shiftx}
setattr -set keep 1 {t:$_*DFF*}
splitnets -ports
opt_clean
yosys rename -wire -suffix _reg {t:$_*DFF*}
write_json $out/reference.json

# UNDEFINED VALUES
# An X of the RTL, such as a read past the end of an array, leaves synthesis
# free to choose. One copy turns every X into 0 and one into 1, so that a
# next state that depends on an X shows as a difference between the two.
design -save reference
setundef -zero
yosys rename borneo_djr borneo_djr_reference
write_verilog -noattr $out/reference.v
design -load reference
setundef -one
yosys rename borneo_djr borneo_djr_reference_high
write_verilog -noattr $out/reference_high.v

# NAMES OF THE NETLIST
# Synthesis names a flop after one of the nets that equal its output, and
# merges flops with equal inputs. Word-level and bit-level optimization with
# merging show those nets; the result only names the netlist flops and is
# not simulated.
design -load elaborated
memory -nowiden
setattr -mod -unset keep_hierarchy *
flatten
delete {t:$scopeinfo}
synth -top borneo_djr -run :check -noabc
opt -full
write_json $out/aliases.json
opt_clean -purge
write_json $out/used.json
