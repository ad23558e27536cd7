# Partition power grid

# Join supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails and straps; the M6 straps are the partition's supply pins. M6
# runs at half the platform's pitch, since the register files' current
# climbs to the top's M7 straps through these crossings.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513

# Strap the rows beside the east register file column. The 5.4 um pitch puts
# a pair on that column's halo, where it is dropped, and leaves 6.5 um of
# rows whose current runs along the M2 rails to the next pair. The
# routed partition read 0.54% of drop on VSS there.
set block [ord::get_db_block]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_mid [expr {($core_x + [ord::dbu_to_microns [[$block getCoreArea] xMax]]) / 2.0}]
set east_column {}
foreach inst [$block getInsts] {
    set x [ord::dbu_to_microns [[$inst getBBox] xMin]]
    if {[[$inst getMaster] isBlock] && $x > $core_mid} {
        lappend east_column $x
    }
}
set halo_edge [expr {[tcl::mathfunc::min {*}$east_column] - 1.08}]
set vss_x [expr {$halo_edge - 0.3 - 0.312 - $core_x}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -nets {VSS VDD} -offset $vss_x -pitch 5.4 \
    -number_of_straps 1

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Tie the register files' M4 pins to M5 straps of their own, four times as
# dense as the core's, which leave a single VDD strap over some of them.
define_pdn_grid -name regfiles -macro -cells fakeregfile_128x64 -voltage_domains CORE \
    -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
