# ==============================================================================
# pdn.tcl   Lane power grid: M1/M2 rails, M5 and M6 straps
# ==============================================================================
# The M6 straps are the lane's supply pins; the top reaches them from M7.
# The M5 straps run over the macros and drop onto their M4 supply bars.

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps every 2.16 um, where the stock grid has 5.4: most of the drop is
# in the M1/M2 rails between straps. The placed lane's estimated drop fell
# from 1.2% to 0.46% of VDD, within the lane's 0.5% share.
add_pdn_stripe -grid lane -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 0.300
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
