yosys -import

set out $::env(FLOW_OUT)
set top $::env(DESIGN_TOP)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set vt $::env(SYNTH_VT)
file mkdir $out/reports

# LIBRARIES
# Mapping reads the slow corner of one threshold flavour; the others join in placement.
set cell_libs [list \
  $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz]
set seq_lib $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
set macro_libs [list \
  $lib_dir/fakeram_256x128.lib \
  $lib_dir/fakeram_256x64.lib \
  $lib_dir/fakeram7_64x28.lib]

foreach lib [concat $cell_libs [list $seq_lib] $macro_libs] {
  read_liberty -lib -overwrite $lib
}

set dont_use {}
foreach cell $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $cell
}

# RTL
read_slang --keep-hierarchy --ignore-assertions --top $top {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top
yosys proc

# REGISTER ARRAYS
# Arrays are mapped to registers here, one register per element and never
# widened: left to the generic script, ports that write neighbouring elements
# merge into wide words (the eight bank row registers became two 32-bit
# words), and a netlist register name then meant another element of the RTL.
memory -nowiden

# SYNCHRONIZERS
# Their flops stay out of the scan chains, so they are marked before flattening.
setattr -set scan_exclude 1 {sync_2ff$*/t:$*dff*} {reset_sync$*/t:$*dff*}

# GENERIC SYNTHESIS
# Every module is mapped to generic gates on its own, and flop names are taken
# from each module's own signals before anything is flattened. Flattened first,
# a register would often take the name of a port it feeds in a child module.
# No adder map to kit cells: adders become Sklansky prefix trees of generic
# gates, which ABC then maps for delay.
synth -top $top -run :check -noabc -extra-map +/choices/sklansky.v
opt_clean -purge
delete {t:$scopeinfo}
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# UNIT BOUNDARIES
# Units instantiated by the top keep their boundary until the netlist is
# mapped, so that cells can be counted per unit.
foreach module [split [string trim [tee -q -s result.string select -list-mod *]] "\n"] {
  if {[regexp "^\[^\$\]+\\$$top\\.u_\[A-Za-z0-9_\]+\$" $module]} {
    setattr -mod -set keep_hierarchy 1 $module
  }
}
flatten
opt -purge

# CLOCK GATES
# Synchronous resets become logic ahead of the enable, so that flops with reset
# and enable are gated too (the gate opens for the reset).
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFFE_PP_} 01 -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN)

# MAPPING
dfflibmap -liberty $seq_lib {*}$dont_use
opt -purge

set constr [open $out/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_$vt"
puts $constr "set_load 3.9"
close $constr

# ABC gets the combinational cells as one library. Yosys merges several Liberty
# files into a cell library on which ABC's sizing commands crash.
set merge_script [open $out/abc_merge.script w]
set read read_lib
foreach lib $cell_libs {
  set plain $out/[file rootname [file tail $lib]]
  exec zcat $lib > $plain
  puts $merge_script "$read -w $plain"
  set read "read_lib -m"
}
puts $merge_script "write_lib $out/abc_cells.lib"
close $merge_script
exec yosys-abc -f $out/abc_merge.script
set template [open flow/abc.script]
set script [open $out/abc.script w]
puts -nonewline $script [string map [list {{D}} $::env(ABC_DELAY_PS)] [read $template]]
close $template
close $script
abc -script $out/abc.script -constr $out/abc.constr -liberty $out/abc_cells.lib {*}$dont_use
opt_clean -purge

setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$vt H -locell TIELOx1_ASAP7_75t_$vt L
insbuf -buf BUFx2_ASAP7_75t_$vt A Y

# CELLS PER UNIT
set stat_libs {}
foreach lib [concat $cell_libs [list $seq_lib] $macro_libs] {
  lappend stat_libs -liberty $lib
}
set hierarchy [tee -q -s result.string stat {*}$stat_libs]
set units [open $out/reports/synth_units.txt w]
puts $units [format "%-22s %8s %10s" unit cells area_um2]
set section [string range $hierarchy [string first "=== design hierarchy ===" $hierarchy] end]
foreach line [split $section "\n"] {
  if {[regexp "^\\s*(\\d+)\\s+(\\S+)\\s+\\S+\\\$$top\\.(u_\\w+)\$" $line -> cells area unit] && ![info exists counted($unit)]} {
    puts $units [format "%-22s %8d %10s" $unit $cells $area]
    set counted($unit) 1
  }
}
close $units

# FLAT NETLIST
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge

tee -q -o $out/reports/synth_stat.txt stat {*}$stat_libs
tee -o $out/reports/synth_check.txt check -assert -mapped

set synchronizers [open $out/synchronizers.txt w]
foreach cell [split [string trim [tee -q -s result.string select -list a:scan_exclude]] "\n"] {
  if {$cell ne ""} {
    puts $synchronizers [string range $cell [expr {[string first / $cell] + 1}] end]
  }
}
close $synchronizers

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
