===============================================
ECO 04: release 1.1's fixes on the routed top
===============================================

Release 1.1 changes the top's RTL in two places, both as patches of release
1.0's ``rtl/`` in ``eco/``: the sample-flush fix of the dispatcher
(``kdet_dispatch_flush.patch``, bench 03) and the configuration hold of the
table ingress and copy engine (``kdet_config_hold.patch``, bench 05). Both go
into the layout as one functional ECO of release 1.0's routed top, ``make
r11-top`` (``flow/eco/r11_eco.tcl``), at eight threads. The base top that it
starts from was built again by ``make top-final`` in this run's build folder,
and repeated release 1.0's closure step for step (1,350 hold buffers, six SLVT
swaps, ten stubs, setup +11.0 ps at SS and hold +10.3 ps at FF).

What the script does
====================

No tool here computes a functional patch, so the script builds each changed
register's new input from register outputs, port nets and the one net between
modules that the flow keeps (``u_tables/config_request``):

.. list-table::
   :header-rows: 1

   * - register
     - change in the netlist
   * - ``u_dispatch/flush_waiting`` (new)
     - OAI22 term and a copy of ``flush_pending``'s reset gate
   * - ``u_dispatch/flush_pending``
     - its reset gate reads the other OAI22 term in place of ``fifo_flush``
   * - ``u_tables/u_ingress/chest_header`` (new, reset to 1)
     - AO22 of ``port_valid``'s input, ``tlast`` and itself, ORed with the
       tables' reset
   * - ``u_tables/u_ingress/config_taken`` (new)
     - AND of ``port_valid``'s input, ``tlast``, ``chest_header``, type 1 and
       slot under 24, from the inputs of ``port_data``
   * - ``u_tables/u_ingress/s_chest_tready``
     - AND4 of its old input and none of ``config_taken``'s input,
       ``config_taken`` and ``config_active``
   * - ``u_tables/u_copy/config_active``
     - the pin that read ``config_request`` reads ``config_taken``
   * - ``u_tables/u_copy/config_age[1:0]``
     - AND2 of the old input and ``config_request``
   * - ``u_tables/u_copy/config_held_slot[4:0]``
     - the pins that read ``config_slot`` read ``port_data[4:0]``

The pins that read ``config_request`` and ``config_slot`` in the copy engine
are found by cell name in release 1.0's synthesis, since the flow's buffers
rename the nets between modules. The new registers take the names of the
patched RTL's synthesis (``make r11-synth``), the clock leaf, scan enable and
scan chain of the register they sit beside (``flush_pending``,
``port_valid``), and every new cell starts on that register and is legalized
with every other cell locked. Only the nets whose pins changed lose their
wires. The detailed router then routed those nets alone, which is what
sign-off's ``[frozen]`` figures count.

Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - script
     - cells added, moved
     - nets rerouted
     - router violations
     - setup SS, hold FF (flow)
     - outcome
   * - 1
     - hold target 15 ps on the placement estimate
     - 34, 0 (8 hold buffers)
     - 93
     - 324 first pass, 0 at the end
     - +2.7 ps, +10.3 ps
     - three buffers on ``s_chest_tready``'s pin read 43.6 ps of hold once
       routed, and 2.7 ps of setup was left
   * - 2
     - hold target 0 ps on the estimate
     - 27, 0 (1 hold buffer)
     - 82
     - 0
     - +11.0 ps, +10.3 ps
     - sign-off's netlist reader stopped: a new cell and a new net shared
       their names (``u_dispatch/flush_pending_eco_term``)
   * - 3
     - new nets named with a suffix of their own
     - 27, 0 (1 hold buffer)
     - 82
     - 0
     - +11.0 ps, +10.3 ps
     - sign-off's electrical check failed: 7 pins over the slew limit of 320
       ps at SS, on ``smp_first``'s output, which the script had taken about
       110 um to the flush logic from the flip-flop's QN and an INVx1
       beside it (worst 358.8 ps at ``flush_waiting_eco_term/B2``); the run
       was stopped there
   * - 4
     - a BUFx4 beside ``smp_first`` drives the long net, and the true value
       is made at the far end
     - 28, 0 (1 hold buffer)
     - 83
     - 0
     - +11.0 ps, +10.3 ps
     - signed off below

In run 1 the placement estimate read the new short nets about 20 ps worse than
the route (``s_chest_tready``: 24.1 ps estimated with three buffers, 43.6 ps
routed), so the hold target on the estimate is now 0 ps. The worst figures of
the whole top are those of release 1.0 in runs 2 to 4; the changed pins'
worst are ``config_taken`` at 17.8 ps of hold and ``s_chest_tready`` at 43.9
ps of setup (run 3, the flow's extraction). Run 3 took 14 minutes.
