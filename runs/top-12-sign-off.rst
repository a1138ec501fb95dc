=====================================================
kdet_top 12: the top on kdet_part 08, partial sign-off
=====================================================

Run kdet_top 12 built the top to GDS on the views of kdet_part 08 with the
flow of commit a8bd9ba (clock trunk, leaves of 16 sinks, grid with M8 every
20 um). Sign-off ran only its timing, clocks, electrical and IR groups
(``signoff run signoff/kdet_top.toml --only timing,clocks,electrical,ir``),
and the own flat-timing and clock-tree scripts ran on it with kdet_part 08.
The build folder of that run is gone; the figures below are those read from
its reports then, and they set the closure inputs of commit e0b60a5.

===========================  ==================================================
item                         kdet_top 12
===========================  ==================================================
setup, func SS               -18.4 ps on 13 endpoints: the LLR merge's skid
                             registers into ``sram_write_data``, captured on
                             the gated ``sram_data_clk`` 86 ps before launch
hold, shift SS               -12.6 ps, ``scan_in[18]`` to its first flop
hold, FF                     -10.5 ps on 35 endpoints, ``u_gram`` into the
                             staging macro's address
port skew                    95 ps: the scan chains' first and last flops, the
                             latest and earliest of their chains (limit 50)
clock slew at TT             59.15 ps (limit 60), passes
signal slew                  2 pins at 330 ps: merge inverters on
                             ``sram_write_data`` behind a BUFx3 on a long wire
IR drop                      2.09% VDD, 2.52% VSS at the sample FIFO's
                             register file (limit 1.75%)
flat timing (own)            hold -25.1 ps across partition edges at FF
                             (``u_part0`` LLR outputs to ``u_port0``); setup
                             -18.4 ps as above
clock tree (own)             passes, skew 208.7 ps over all levels; the
                             partitions' tap means differ by 51 ps at SS
===========================  ==================================================

What followed (commit e0b60a5): top setup and hold margins of 15 ps and a
slew margin of 30%, leaves of 12 sinks, scan chain ends at the flops nearest
each chain's median latency, the partition models' early arcs at 85% in the
flow's own mode (the model read the boundary arc 238 ps against 212 ps flat
at FF), and the grid with M8 from 4 um, M6 every 2.16 um over the SRAMs and
the bump rows centred with VDD on top. On kdet_top 12's own layout that grid
read 1.588% of drop (``--only ir``, limit 1.75%).
