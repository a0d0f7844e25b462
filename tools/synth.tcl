# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================

lassign $argv top out_dir sdc
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# ---------------------------------------------------------------- libraries
# LVT first, SLVT where a path needs it. The RVT buffers only give the port
# driver of the constraints. The macros' Liberty comes last.
foreach vt {L SL R} {
  set tag ${vt}VT
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz
  if {$vt ne "R"} {
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
source $platform/setRC.tcl

# ---------------------------------------------------------------- cells
# Flops without a scan twin are barred, so that every register can be
# swapped for an SDFH after the floorplan.
set_dont_use {
  *_ASAP7_75t_R
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_*
  DFFLQ*
  DFFASRHQNx1_*
  SDF*
}

# ---------------------------------------------------------------- design rules
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The top takes its partitions as hardened blocks: their RTL gives the ports
# alone.
set boxes {}
if {$top eq "regbank"} {
  set boxes {-blackbox regbank_decoder -blackbox regbank_slice}
}
read_rtl -top $top {*}$boxes $sources

# ---------------------------------------------------------------- constraints
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the clock at the registers, so the estimate of the
# tree is turned off and the clock arrives at every register at its edge.
set_clock_latency 0 [all_clocks]

# The wrappers' cells are kept, clock gates with a constant enable too.
set_dont_touch [get_cells *u_cell]

# ---------------------------------------------------------------- build
synthesize

file mkdir $out_dir
write_netlist $out_dir/1_synth.v
write_register_record $out_dir/1_synth.registers.tsv
report_results > $out_dir/1_synth.results.rpt
report_cell_usage > $out_dir/1_synth.cells.rpt
report_checks -path_count 20 > $out_dir/1_synth.timing.rpt
report_estimate > $out_dir/1_synth.estimate.rpt
