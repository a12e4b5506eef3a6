yosys -import
source flow/settings.tcl
set out $::env(FLOW_OUT)/synth
set cell_libs $::env(FLOW_LIBS)/SS

# CELLS AND MACROS
set vt_name {R RVT L LVT SL SLVT}
set libs {}
foreach flavour $synth_flavours {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend libs {*}[glob $cell_libs/asap7sc7p5t_${group}_[dict get $vt_name $flavour]_SS_nldm_*.lib]
  }
}
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach name $macro_names {
  read_liberty -overwrite -setattr liberty_cell -lib $lib_dir/$name.lib
}
# Macro instances are kept whatever reads them, so the floorplan always finds all twelve.
setattr -mod -set keep 1 {*}[lmap name $macro_names {string cat = $name}]

# RTL
# The kit's clock gate cell stands in for the behavioural qe_clock_gate.
read_slang -D SYNTHESIS --ignore-assertions --threads $threads --top $design {*}$::env(RTL_FILES) flow/qe_clock_gate.sv
setattr -unset init
hierarchy -check -top $design

# GENERIC SYNTHESIS
synth -flatten -noabc -top $design -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# Registers keep the names of the signals they drive, which the scan and equivalence steps rely on.
splitnets
yosys rename -wire t:*DFF*

# FLIP-FLOPS
set dont_use {}
foreach cell $dont_use_cells {
  lappend dont_use -dont_use $cell
}
set flop_lib [glob $cell_libs/asap7sc7p5t_SEQ_[dict get $vt_name $flop_flavour]_SS_nldm_*.lib]
dfflibmap -liberty $flop_lib {*}$dont_use
opt

# LOGIC
setundef -zero
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.898"
close $handle
set liberty {}
foreach lib $libs {
  lappend liberty -liberty $lib
}
abc -script flow/abc.script -D $clock_period -constr $constraints {*}$liberty {*}$dont_use
splitnets
opt_clean -purge
# Each constant gets its own tie cell, as a shared one drives more than the transition limit allows.
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge

# REPORTS
set macro_liberty {}
foreach name $macro_names {
  lappend macro_liberty -liberty $lib_dir/$name.lib
}
tee -o $out/check.txt check -mapped
tee -o $out/stat.txt stat {*}$liberty {*}$macro_liberty

write_verilog -noattr -noexpr -nohex -nodec $out/$design.v
