# ==============================================================================
# net_cap.tcl   Extracted capacitance of one net under each rule set
# ==============================================================================
# NET_CAP_NET names the net, NET_CAP_RULES the extraction rules in turn,
# NET_CAP_DEF the routed DEF, NET_CAP_LEFS the technology LEF first, and
# NET_CAP_SPEF the folder for each extraction's SPEF of the net.

proc require_file {path} {
  if {![file isfile $path]} {
    puts "FAIL missing input $path"
    exit 1
  }
}

foreach lef $::env(NET_CAP_LEFS) {
  require_file $lef
  read_lef $lef
}
require_file $::env(NET_CAP_DEF)
read_def $::env(NET_CAP_DEF)

set net_name $::env(NET_CAP_NET)
set net [[ord::get_db_block] findNet $net_name]
if {$net eq "NULL"} {
  puts "FAIL no net $net_name in $::env(NET_CAP_DEF)"
  exit 1
}

set wire [$net getWire]
if {$wire eq "NULL"} {
  puts "FAIL net $net_name has no routed wire"
  exit 1
}

# ------------------------------------------------------------------------------
# Extraction under each rule set
# ------------------------------------------------------------------------------
set spef_dir $::env(NET_CAP_SPEF)
file mkdir $spef_dir
set index 0
foreach rules $::env(NET_CAP_RULES) {
  require_file $rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  set spef [file join $spef_dir "net_cap_$index.spef"]
  write_spef -nets $net_name $spef

  set total ""
  set handle [open $spef]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*D_NET\s+\S+\s+(\S+)} $line -> total]} {
      break
    }
  }
  close $handle
  if {$total eq ""} {
    puts "FAIL no *D_NET for $net_name in $spef"
    exit 1
  }
  puts [format "net %s total %s pF rules %s" $net_name $total $rules]
  incr index
}
