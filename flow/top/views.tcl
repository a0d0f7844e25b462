# ============================================================================
# views.tcl : abstract and timing view of a placed partition
# ============================================================================

set level    $::env(LEVEL)
set build    $::env(BUILD_DIR)
set corner   $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set views    $build/views
file mkdir $views

# ---------------------------------------------------------------- libraries
# One corner a session. With several loaded, every view would take the slow
# corner's clock-to-output and hide hold misses at the top.
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {L SL R} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    if {$vt ne "R"} {
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

read_db $build/5_place.odb

# ---------------------------------------------------------------- constraints
# The partition's constraints without its port drivers, whose delay the view
# would otherwise count into every arc from the clock port.
set stream [open $::env(SDC_FILE)]
set text [read $stream]
close $stream
set joined [string map [list "\\\n" " "] $text]
set kept [lsearch -all -inline -not -regexp [split $joined "\n"] {^\s*set_driving_cell\M}]
set stream [open $views/${level}_views.sdc w]
puts $stream [join $kept "\n"]
close $stream

read_sdc $views/${level}_views.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# ---------------------------------------------------------------- views
write_timing_model -library_name ${level}_${corner} \
    $views/${level}_${corner}.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
