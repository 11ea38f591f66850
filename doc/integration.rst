.. ===========================================================================
.. integration.rst    Notes for chip integration
.. ===========================================================================

=======================================
IPRX receiver core: integration notes
=======================================

1. Placement and pins
=====================

The core is a 3:1 block with its long edge north. The front end connects
on the west edge, the channel array on the north edge, and the register
ring, resets, scan and the rxclk, cfg_clk and scan_clk pins on the south
edge.

The rxclk pin is near the middle of the south edge, not on the west edge
beside the front end. The line store's write clock pins span most of the
core's width, and from the west edge the farthest of them is about 3.1 mm
away, which no tree can reach inside the 3.0 ns insertion limit. From the
middle of the south edge every rxclk register and write clock pin lies
within about 2.0 mm. The chip's rxclk route from the front end's divider
must therefore run to the middle of the south edge, and its delay to the
pin counts in the front end's launch tree budget.

The lclk pin is at the middle of the north edge, beside the fill_data pins
and the latch fill's OCC.

The supply pins are the met5 straps (VPWR and VGND). Signals use met1 to
met4 only, so the chip's grid may use met4 and met5 over the core.

2. Clocks and resets
====================

rxclk, lclk and cfg_clk are asynchronous to each other. Each has its own
reset pin, asserted asynchronously and released synchronously inside the
core. A reset of one domain alone leaves the others running (see the
specification, section 2.4). lclk may stop at any time. A stall of at most
4.5 us loses no line at full link rate, lclk must average at least 25 MHz,
and a stall longer than 127 line times (0.35 ms) must be followed by
lclk_rst_n.

3. Port timing
==============

Port budgets are counted from the mean clock arrival at the core's port
registers. The core is also timed against the partner trees that the
budgets assume, 3.0 ns for the front end's launch tree and 3.5 ns for the
channel array's latch tree. A partner tree that differs from these values
by more than the core's skew must be reported to the core's owner, because
it moves the fill bus hold margin at the latch row one for one.

4. Test
=======

test_mode and scan_en select the modes of the specification, section 2.2.
The tester must hold scan_clk low for at least one scan_clk period around
each scan_en edge, so that the OCCs switch without a runt, and must keep
scan_en low for at least 120 ns in each capture. Each OCC then
gives exactly two rxclk or lclk pulses per capture.

5. Estimates
============

The SRAM macros have only a typical timing view. Every timing and power
figure that involves them is an estimate, derated by 10% in timing.

6. Hand-off views
=================

``make signoff`` builds the views below under build/iprx. None of them is
kept in the repository.

=============================================  =====================================================
View                                           Contents
=============================================  =====================================================
7_final.gds                                    layout, cells streamed from the PDK's GDS
handoff/iprx.lef                               abstract with pins on met2 and met3 and the met5
                                               supply straps
handoff/iprx_MODE_CORNER.lib                   timing model for each mode (func, shift, capture)
                                               and corner (ss, tt, ff), written from the routed
                                               parasitics of that corner alone
constraints/iprx_MODE.sdc                      constraints of each mode
build/sims/occ/occ_results.csv                 OCC pulses for 200 scan_en phases of each OCC
=============================================  =====================================================

Every figure in the timing models that involves the SRAMs is an estimate,
since the macros have only a typical view.
