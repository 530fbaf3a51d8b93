# Hand-off views of the routed block
# Each corner's Liberty is written in a session of its own, because with
# several corners loaded a view takes the slow corner's delays.
source flow/kit.tcl
read_db $::env(STAGE_IN)
set views $::env(VIEWS)
file mkdir $views

if {$::env(VIEW) eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/outrigger.lef
  exit
}

set corner $::env(VIEW)
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach lib [concat [corner_libs $tag LVT] [corner_libs $tag SLVT] $macro_libs] {
  read_liberty $lib
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_timing_model -library_name outrigger_$corner $views/outrigger_$corner.lib

# The constraints as the tools read them, with the port delays resolved
if {$corner eq "slow"} {
  write_sdc -no_timestamp $views/outrigger.sdc
}
