source flow/open.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps on M5 and M6, and a mesh on M8 and M9 with the block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 run the same way, so sparse M7 straps join them. The cut pitches keep
# the V6 and V8 cuts at the spacing the rule deck wants.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The delay-line regfiles draw the most current per area, and one M5 strap of the core grid
# crossed each of them. They get their own M5, M6 and M7 straps up to the M8 mesh.
# The first M5 strap covers the signal pins on the west edge. Left free, M5 there drew the
# router's pin vias onto the ends of the M4 supply pins (shorts at u_dl256).
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells $regfile_masters \
    -orient {R0 MY MX R180} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.044
add_pdn_stripe -grid regfiles -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid regfiles -layer M7 -width 0.544 -spacing 0.544 -pitch 4.0 -offset 1.0
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid regfiles -layers {M7 M8}

# the other macros join the M5 straps at their M4 supply pins
set rams {}
foreach master $macro_masters {
    if {$master ni $regfile_masters} {
        lappend rams $master
    }
}
define_pdn_grid -name rams -voltage_domains CORE -macro -cells $rams \
    -orient {R0 MY MX R180} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid rams -layers {M4 M5}

pdngen

source flow/save.tcl
