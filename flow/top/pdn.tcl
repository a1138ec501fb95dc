# kdet_top power grid

# supplies, the partitions' own pins included
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell grid of the top, with M7 to M9 over the whole die
# M9 carries the bump sites, a VDD and a VSS strap every 40 um. M8 spreads
# them across, and M7 reaches down to the top's M6 and the partitions' M6.
# M8 every 40 um ended the M9 straps, and with them the bumps, below the
# strip of top logic (5.3% of drop there, kdet_top 11). M8 every 20 um from
# 4 um carries the M9 straps to within 3 um of the north edge, where the top
# row of bumps feeds the sample FIFO's register file. On kdet_top 12's
# layout the drop there was 2.09% (VDD) and 2.52% (VSS) as built, and the
# worst of the block 1.59% with this grid and the bump rows of bumps.tcl.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 20.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 40.0 -offset 10.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between M6 and M7 straps come 34 nm apart by default, where the
# deck wants 45, and between M8 and M9 the default array breaks the wires.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM macros: M5 and M6 straps every 2.16 um across their M4 supply bars,
# since the sample FIFO's narrow register file met only one or two of the
# cell grid's M5 straps (2.5% of drop at it without these, 2.1% with), and
# M6 every 5.4 um left it 5 mV below its neighbours
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} \
    -orient {R0 R180 MX MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.513
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}

# partitions: their M6 supply pins meet the top's M7 straps
# No halo on the north side: the first row above a partition has its rail
# 1.08 um above the partition, and the M5 straps must reach it.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells kdet_part -halo {1.08 1.08 1.08 0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
