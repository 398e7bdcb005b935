Clock and reset plan
====================

The board has nine clock domains. Three come from the timing system's
crossing clock through the lower-left PLL, three from the forwarded clocks of
the input links, two from the PHY's 25 MHz through the upper-left PLL, and one
is the PHY's receive clock. Pairs of domains are treated as asynchronous,
except between outputs of the lower-left PLL, where a few timed paths carry
the crossing phase (see *Specification*, sections Crossing numbers and Output
frame phase).

Clocks
------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 14 26 28 20

   * - Clock
     - Frequency
     - Source
     - Distribution
     - Users
   * - crossing
     - 40 MHz
     - ``bx_clk`` on LLC_GPLL0T_IN, bank 6
     - lower-left PLL input only
     - reference
   * - match
     - 80 MHz
     - lower-left PLL, CLKOP
     - primary clock
     - timing block, lane FIFO read side, clustering, banks, crossbar,
       engines, start sequencers, event builder, match register block
   * - reference
     - 40 MHz
     - lower-left PLL, CLKOS3
     - primary clock
     - crossing strobe, crossing-clock monitor
   * - out_eclk
     - 240 MHz
     - lower-left PLL, CLKOS
     - ECLKSYNC1 of bank 6
     - ODDRX2F of the output lanes
   * - out
     - 120 MHz
     - out_eclk / 2
     - CLKDIV_L1, primary clock
     - output link, arrival stamps, slot table
   * - sram
     - 120 MHz
     - lower-left PLL, CLKOS2
     - primary clock
     - SRAM controller, ``sram_clk`` through an ODDRX1F, out phase check
   * - hitl_eclk, hitl
     - 240, 120 MHz
     - ``hitl_clk`` on PCLKT7_0
     - ECLKSYNC0 of bank 7, CLKDIV_L0
     - left lanes
   * - hitr_eclk, hitr
     - 240, 120 MHz
     - ``hitr_clk`` on PCLKT2_0
     - ECLKSYNC0 of bank 2, CLKDIV_R0
     - right lanes
   * - trk_eclk, trk
     - 240, 120 MHz
     - ``trk_clk`` on PCLKT2_1
     - ECLKSYNC1 of bank 2, CLKDIV_R1
     - track lanes
   * - eth
     - 125 MHz
     - upper-left PLL, CLKOP
     - primary clock
     - MAC transmit, ARP and UDP, register bus, statistics, read side of
       the transmit buffer, ``eth_txc``
   * - eth_rx
     - 125 MHz
     - ``eth_rxc`` on PCLKT0_0
     - primary clock
     - MAC receive, FCS check and receive filter
   * - aux
     - 25 MHz
     - upper-left PLL, CLKOS
     - primary clock
     - crossing-clock monitor, PHY reset timer, reset requests and counts

The four 4:1 gearboxes need four CLKDIVF dividers, and the die has two on
each side. The left side serves the left hit lanes and the output link, and
the right side the right hit lanes and the track link. The track link and the
right hit lanes share bank 2 but use different edge clocks and dividers, so
either can be restarted alone.

PLL settings
------------

Both PLLs use feedback from CLKOP. Each output's coarse phase is set to its
divider less one and its fine phase to zero, which is zero phase, so all
outputs of one PLL rise together. For the lower-left PLL that happens once per
crossing. The dividers are set by hand, because the 80, 240, 120 and 40 MHz
outputs must all come from the one 480 MHz VCO.

.. list-table:: PLL settings
   :header-rows: 1

   * - Setting
     - Lower-left PLL
     - Upper-left PLL
   * - input
     - 40 MHz (``bx_clk``)
     - 25 MHz (``eth_clk25``)
   * - ``CLKI_DIV``, ``CLKFB_DIV``
     - 1, 2
     - 1, 5
   * - VCO
     - 480 MHz (40 MHz x 12)
     - 625 MHz (25 MHz x 25)
   * - ``CLKOP_DIV``
     - 6, 80 MHz match
     - 5, 125 MHz eth
   * - ``CLKOS_DIV``
     - 2, 240 MHz out_eclk
     - 25, 25 MHz aux
   * - ``CLKOS2_DIV``
     - 4, 120 MHz sram
     - not used
   * - ``CLKOS3_DIV``
     - 12, 40 MHz reference
     - not used

The match domain takes the crossing phase from the 40 MHz reference, and the
sram domain from the match domain's crossing strobe. The out clock is the only
one whose phase to the crossing can change from one start to the next,
because its CLKDIVF may start on either cycle of the edge clock. The out
domain's start sequence checks the phase and repeats until it is right.

Input sampling
--------------

Every forwarded clock is centre-aligned with its data, an assumption stated in
the data formats chapter, so the hit and track lanes sample at the clock
edges directly. Their DELAYF cells are set to zero taps and keep their control
ports for later tuning.

The timing line has no clock of its own. Its bits change at crossing starts,
which are also match clock edges, so sampling it directly would put every
edge on a transition. A DELAYF of 125 taps in front of its IDDRX1F moves the
bit centres onto the sampling edges. That is nominally 3.1 ns at an assumed
25 ps a tap, a figure not measured on the device. Without the delay, the
top-level testbench decoded markers only when the line's bits started between
-1 ps and +3.1 ns of the crossing clock edge.

Edge clock start
----------------

A sequencer in the match domain starts each gearbox clock pair, for the out
domain and for each input link. Its steps are at least eight match cycles (100
ns) apart:

#. The domain is held in reset.
#. The CLKDIVF ``RST`` is asserted and the ECLKSYNCB is stopped.
#. ``RST`` is released while the edge clock is stopped.
#. The edge clock restarts, for the out domain in the first match cycle of a
   crossing, so the divider and the edge clock start together.
#. The domain's reset is released 32 cycles later for an input link, and for
   the out domain once its phase has been right for eight crossings.

The IDDRX2F and ODDRX2F cells take their reset from the divider reset or the
domain reset, so no gearbox runs before its clocks are stable. The out
sequencer starts again from step 1 if the phase check has not passed within
127 match cycles, or if the phase is lost later.

Resets
------

Each domain has a reset synchronizer that asserts asynchronously and releases
through three flops of its own clock.

.. list-table:: Reset sources
   :header-rows: 1
   :widths: 32 68

   * - Source
     - Domains reset
   * - configuration
     - all, and every configuration register and table
   * - lower-left PLL out of lock, or the crossing clock stopped (the aux
       monitor sees no change of the reference divided by 16 for 32 aux
       cycles, 51 crossings)
     - match, sram and out, and the master crossing counter. They are
       released 256 match cycles (3.2 us) after both are back, and the out
       domain then goes through its start sequence.
   * - upper-left PLL out of lock
     - aux, eth and eth_rx, and the timers of ``RESET_REQUEST``. The PHY is
       held in reset until 2^18 aux cycles (10.5 ms) after the PLL locks
       again.
   * - forwarded clock lost (the match domain sees no change of the link's
       clock-alive toggle for 16 crossings)
     - that link domain, until its start sequence has run
   * - out phase lost
     - out, through its start sequence
   * - register ``RESET_REQUEST``
     - the domain named, from 1,024 aux cycles after the write for 1,023 aux
       cycles (41 us each). The match domain's requested reset leaves the
       master counter and the sequencers running
   * - register ``LINK_REALIGN``
     - that link domain, through its start sequence

The board has no reset pin. At power-up the domains start in this order:

#. The upper-left PLL locks on the PHY's 25 MHz, and the aux and eth domains
   leave reset. The PHY's reset is released 10.5 ms later, and the eth_rx
   domain leaves reset once the PHY's receive clock runs.
#. Once the lower-left PLL is locked and the crossing clock runs, the match
   and sram domains leave reset 256 match cycles later. The first marker
   loads the master counter.
#. The out domain goes through its start sequence, loads its copy of the
   crossing number at a crossing boundary and starts sending idle frames.
#. Each input link waits until its clock-alive toggle has changed eight times,
   then goes through its start sequence. Its aligners lock, each lane's first
   idle word sets its completion point, and its lanes are unmasked at a
   crossing boundary.

Step 4 runs for each link on its own, so a link that is missing at power-up
does not hold up the rest of the board. In simulation the first frame leaves
about 443 crossings after the crossing clock starts, and the top-level
testbench runs 500 crossings before the time zero of a test case.

A domain reset reaches distant logic through copies of its own. Each lane
receiver, clustering unit, engine, crossbar slice and merge, the dispatcher,
the track lanes, track assembler, stamp logic and slot table, both sides
of the builder's primitive log and the statistics scanner take a
one-stage copy (``reset_sync`` with one stage), which asserts with the domain
reset, also while the clock is stopped, and releases one cycle after it.
Synthesis keeps every copy as a flip-flop of its own, so that the reset net
ends near the logic it resets instead of crossing the die in front of it. Ports that must take a transfer
in the first cycle after their reset stay on the domain reset: the lane
FIFOs, the write sides of the track buffer and the job FIFO, the bank read
ports, and the job port of the matching path with its extrapolator. A unit on
a copy gets its first transfer at least one cycle after the reset ends. For
example, a job taken in the first match cycle reaches the dispatcher six
cycles later. The primitive log can take its frames through a copy because
they come from the slot table, whose own copy releases in the same cycle,
and a simulation check fails if a frame is offered before that. Its read
side can wait a cycle, because the crossing FIFO holds its write side until
the read side's reset has passed through the out side's synchronizer. The
statistics scanner takes its tick through a register, so a tick in the first
eth cycle after the reset still starts a scan.

Clock loss and link realignment
-------------------------------

Each link domain counts its own divided clock with a counter that no reset
touches, and the match domain watches the counter's top bit. When it stops
changing for 16 crossings, the link's lanes are marked lost, their banks
report every crossing after the completion point as incomplete, the lanes are
masked at the next crossing boundary, and the loss is counted. The link domain
is held in reset, while its edge clock and divider are left running so that a
returning clock shows up.

Once the top bit has changed eight times, the sequencer runs the start
sequence and releases the link domain. Its aligners lock (on K28.5 for hit
lanes, on the sync header for track lanes). The first idle word of each hit
lane sets a new completion point. The bank writes only that crossing and keeps
the crossings between the old and the new completion point as an incomplete
range, which its reader applies (see *Specification*, section Region banks).
The lane is unmasked at a crossing boundary. For the track link the elastic
buffer starts again at its fixed occupancy, and a change of the read phase is
counted.

Only the lane FIFOs or the track buffer between the link domain and the match
or out domain are reset with the link, and their other side simply sees no
data. No other domain is reset, and the other links, the engines and the
output link run on.

Losing the crossing clock stops the lower-left PLL's reference. The aux
monitor or the PLL's lock then holds the match, sram and out domains in
reset, the output link stops, and the power-up steps from step 2 run again
when the clock returns. While the crossing clock is stopped, and until the
lower-left PLL has locked again, the output lanes keep the level they had.
When the start sequence restarts the out edge clock, each lane can send once
the four bits it held when the clock stopped, and is then low until the phase
check has passed. Losing the PHY's 25 MHz stops the aux and eth clocks, and
with them the crossing-clock monitor. The PLL lock alone then guards the
crossing clock.
