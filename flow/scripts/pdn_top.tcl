# Top-level power grid

read_db $::env(STAGE_INPUT)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard cell grid
# M1 to M5 follow the kit's stock pattern in the top's own rows. M7 runs over the whole die, partitions
# included, at a pitch that leaves three of four tracks to the converter buses that cross band 0 and
# band 1. M8 and M9 carry power only and feed the die from its M9 pins. M6 at about twice the stock width,
# M7 at 5.4 um and M8 and M9 at 10.8 um come from the drop at the SRAMs, each of which draws 4 mW at its
# centre: with the stock widths and pitches of 10.8 and 21.6 um sign-off read 3.3% there (top-7), and
# 2.05% with M6 wider and M7, M8 and M9 twice as dense in a trial on that database. The deck bars an M6
# width that is an even multiple of 32 nm (M6.W.3 on 0.576 um in top-9), so the straps are 19 times that.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The M6 offset puts one VDD and one VSS strap inside the south strip of port buffers. At 0.513 the
# strip's VDD strap lay 0.1 um under the partitions and was cut, so the strip's VDD rail reached M7
# only at its ends (a 41.6% drop at its east end in top-12).
add_pdn_stripe -grid top -layer M6 -width 0.608 -spacing 0.096 -pitch 5.4 -offset 0.297
add_pdn_stripe -grid top -layer M7 -width $::env(M7_STRAP_WIDTH) -spacing $::env(M7_STRAP_SPACING) \
  -pitch $::env(M7_STRAP_PITCH) -offset $::env(M7_STRAP_OFFSET)
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The deck wants 45 nm between V6 cuts and pdngen's own array leaves 34, so the cuts get an explicit pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# Same for V8, which otherwise breaks the GDS wire rules.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# band partitions, joined from above
# Each partition brings its own grid up to M6 pins. The top's M7 straps cross them and drop onto those pins.
define_pdn_grid -macro -name band -cells ofdmrx_band -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid band -layers {M6 M7} -cut_pitch 0.078

# buffer SRAMs
# The macro's supply rails are M4 bars across its width. A finer M5 grid over each macro picks them up and
# reaches the M6 straps, and the halo keeps the straps clear of the pin edge. The stripes are nearly twice the
# stock width, because the macro's whole current enters the grid near its centre.
set halo $::env(MACRO_HALO)
define_pdn_grid -macro -name sram -cells fakeregfile_128x64 -voltage_domains CORE -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# The platform's technology gives M8 and M9 no resistance, which stops the flow's own drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_OUTPUT)
