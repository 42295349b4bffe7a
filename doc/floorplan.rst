Floorplan
=========

The units that own pins are kept beside their banks, and the px datapath is
left to the placer in the space between them. The eight HyperRAM controllers
sit along the top and bottom edges next to their buses, the link receiver on
the left next to the sensor head's LVDS pairs, and the host link on the right
next to the RGMII pins. The memory scheduler, registration, compare,
extraction, merge and correlator fill the centre, where the scheduler reaches
all eight controllers through registered stages.

The floorplan is the pre-place script ``constraints/d2d_floorplan.py``, which
every place and route of the whole design runs through ``--pre-place``. It
creates one rectangular region per group and constrains every block RAM whose
instance path starts with the group's prefix to that region. The logic of
each group follows its block RAMs and its pins, which are fixed. I/O, delay,
clock and PLL cells keep their fixed sites. The script stops with an error
when a region gets no cell, so a renamed instance cannot silently drop out of
the floorplan.

The first version held every logic cell, flip-flop and LUT RAM of a group in
its region as well. On the netlist of commit 4a8c31d (75.6 % of the logic
cells) the static placer's strict legalisation then ran for more than 35
minutes at about 10 % overlap on three seeds without finishing, and the heap
placer stopped with no legal site for a logic cell of bottom bus 5. Without
regions the static placer legalised the same netlist. Only the block RAMs are
held since, so the placer keeps its freedom to pack LUTs and flip-flops.
Holding only the control unit's logic beside the host link stopped the
legalisation in the same way, and so did a netlist with several hundred
small LSR nets, which is why synthesis keeps synchronous set and reset off
LSR. The placed design is routed with router1, because router2 did not
converge in the congested area west of the middle of the die, where the
extraction, compare, registration and the register windows meet.

Regions
-------

Columns (x) run from 0 at the left edge to 126 at the right, rows (y) from 0
at the top edge to 95 at the bottom. The block RAM rows are 22, 46, 70 and 82,
and the multiplier rows are 10, 34 and 58, so every region that holds block
RAM spans one of those rows.

.. list-table::
   :header-rows: 1

   * - Region
     - Columns
     - Rows
     - Instances
     - Pins beside it
   * - hyperram_top_0
     - 2 to 30
     - 1 to 24
     - ``memories.g_bus[0]``
     - bus 0, columns 11 to 22 of bank 0
   * - hyperram_top_1
     - 31 to 62
     - 1 to 24
     - ``memories.g_bus[1]``
     - bus 1, columns 40 to 51 of bank 0
   * - hyperram_top_2
     - 63 to 92
     - 1 to 24
     - ``memories.g_bus[2]``
     - bus 2, columns 76 to 87 of bank 1
   * - hyperram_top_3
     - 93 to 124
     - 1 to 24
     - ``memories.g_bus[3]``
     - bus 3, columns 98 to 110 of bank 1
   * - hyperram_bottom
     - 80 to 125
     - 62 to 94
     - ``memories.g_bus[4]``, ``memories.g_bus[5]``, the shared CK outputs
     - buses 4 and 5, columns 96 to 121 of bank 4
   * - link
     - 1 to 24
     - 36 to 90
     - ``link``
     - LVDS pairs, rows 47 to 80 of bank 6
   * - host
     - 100 to 125
     - 26 to 64
     - ``host``
     - RGMII, rows 35 to 44 of bank 2

The pin columns and rows come from the frozen LPF and the package pin table of
the Trellis database. The HyperRAM register window and reset logic in
``hyperram_top`` itself, the register bus and all px units are not
constrained.
