# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# pdngen cannot join the M2 rails straight to M9 (PDN-0179), so thin M5 straps carry the rails up to
# M8. They stand at half the M9 pitch per rail and take about 4% of the M5 tracks: at the M9 pitch
# (run r17e), a rail fed from one strap only ran up to 9 um to a register-tree buffer and dropped
# VSS 2.78% in the north channel (FP-9).
# M9 straps carry the bumps, which stand on a 50 um grid per rail with VSS offset by half a pitch.
# VDD straps are centred on multiples of 10 um and VSS straps 5 um further, so two straps of each
# rail pass under every 16 um bump pad. M8 runs at half that pitch to reach every macro.
set strap_width 1.6
set m9_pitch 10.0
set m8_pitch 5.0
set m5_pitch 5.0
proc strap_offset {origin pitch} {
    return [expr {ceil($origin / $pitch) * $pitch - $origin}]
}
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch $m5_pitch -spacing [expr {$m5_pitch / 2 - 0.12}] \
    -offset [strap_offset $core_x0 $m5_pitch] -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $strap_width -pitch $m8_pitch -spacing [expr {$m8_pitch / 2 - $strap_width}] \
    -offset [strap_offset $core_y0 $m8_pitch] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $m9_pitch -spacing [expr {$m9_pitch / 2 - $strap_width}] \
    -offset [strap_offset $core_x0 $m9_pitch] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# pdngen's own via arrays from M5 to M8 put the V6 cuts 34 nm apart, under the rules' 45 nm, so the
# stacks take a cut pitch of 80 nm. Seven rows keep each M6 landing under M6's widest shape of 640 nm,
# where a landing the height of an M8 strap broke it.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The SRAM supply pins are M4 stripes. M5 straps over each macro join them to the M8 straps.
# The core grid stops at this halo. Rows start one micron from a macro, so a halo of one micron above
# and below ended the core's M5 straps on the first row's rail, which then had no via for the width
# of the macro (run r17e: VDD 4.20% at a clock buffer over the history memory, FP-13). Half a micron
# lets the straps cross that rail; the pin edges keep one micron.
define_pdn_grid -name macros -macro -cells $macro_masters -halo {1 0.5 1 0.5} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.312 -pitch 4.0 -spacing 1.688 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 7

pdngen
