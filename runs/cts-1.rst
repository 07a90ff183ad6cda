Runs cts-1 to cts-4: clock tree structure against the insertion limit
=====================================================================

All four runs start from a placed database of the two-stream RTL and build the
trees with ``set_wire_rc -clock -layer M5`` and ``BUFx12_ASAP7_75t_L``, with the
SRAM clock pins taken off the nets before the tree builder runs and joined to
the register tree afterwards. Figures are late rising arrivals at SS with
placement parasitics, macro clock pins counted, from the flow's clock report
(``reports/*_clocks.txt``). The limits are 350 ps of insertion delay and 80 ps of
skew per domain.

.. list-table::
   :header-rows: 1

   * - run
     - structure
     - clk_core mean / max (ps)
     - clk_core skew, pkt branch (ps)
     - rx_clk_b mean (ps)
     - clock tree cells
   * - cts-1
     - stock tree, root gates beside the mux
     - 778 / 867
     - 102
     - 407
     - not kept
   * - cts-2
     - cts-1, then the MAC and APB trees padded at their mux to the core
       tree's mean for shift
     - 847 / 924 (shift)
     - 102
     - 884 (shift)
     - 6,146
   * - cts-3
     - always-on branch on its own root buffer beside the root gates
     - 549 / 654
     - 148
     - 423
     - not kept
   * - cts-4
     - cts-3, and register-enable gates cloned to at most 16 sinks with no
       tree of their own
     - 432 / 498
     - 119
     - 300
     - 901

Report lines of cts-1, from the worst core path::

    u_clock_reset.u_mux_core.u_mux/Y (AO22x2_ASAP7_75t_R)    61.2  113.3
    clkbuf_leaf_4_clk_aon/Y (BUFx12_ASAP7_75t_L)             38.0  233.9
    u_clock_reset.u_gate_pkt.u_icg/GCLK (ICGx4_ASAP7_75t_L)  39.6  273.5
    delaybuf_198_clk_core/Y ... delaybuf_207_clk_core/Y     10 x 22  504.9
    clkbuf_leaf_30_clk_pkt_regs/Y (BUFx12_ASAP7_75t_L)       30.4  683.3

Diagnosis
---------

The tree builder hangs the two root gates on leaves of the always-on tree,
three stages below the mux. Below a gate it builds one tree for the registers
and one for the 918 register-enable gates from synthesis, and each of those
gates gets a tree of its own, up to three stages for 138 sinks. It then pads
the register tree with ten delay buffers to match the gated path. Padding the
MAC and APB trees for shift (cts-2) took every domain to about 880 ps and
added 5,000 tree cells.

In cts-3 the core mux, both root gates and an always-on root buffer stand at
the centroid of the core sinks. The root buffer must not be a master from the
tree builder's list, or the builder takes its net as built and skips it
(CTS-0105); ``BUFx16f_ASAP7_75t_L`` is used. In cts-4 each register-enable gate
drives its registers directly, cloned by location where it has more than 16
sinks (918 gates, 443 clones), and the tree builder works only on the six root
nets. That removed the nested trees and their padding.

Result and what is open
-----------------------

cts-4 is the flow's clock stage. The clock tree has 901 cells against 6,146,
and after repair the functional hold at SS and FF needed only 10 more delay
cells. The MAC and APB trees meet the insertion limit (280 to 300 ps at SS).
The core tree does not: its mean is 432 ps and its latest sink 498 ps, and
the skew is 119 ps in the packet branch and 183 ps over the whole clock,
because registers under a gate clone arrive one gate (50 to 60 ps) after
the registers on the branch tree. The domains are not padded to one insertion
delay; the shift hold between them and along the chains is repaired with delay
cells instead (4,353 cells, 444 um2, in the shift stage). Both misses are
listed in ``signoff/pending``. The next step is to give the gate clones a
place in the tree builder's balance (their delay as sink insertion delay), or
to build the register part of each branch one stage deeper.
