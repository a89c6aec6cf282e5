Clock and reset plan
====================

The engine runs in six clock domains. The data path runs on proc, which one PLL
makes from the 25 MHz oscillator together with the transmit clock of the
Ethernet MAC. Each link has its own forwarded clock, and the register bus and
reset sequencer run on the oscillator directly, so they keep running while the
PLL is out of lock. Every pair of domains is asynchronous, including the two
PLL outputs.

Clocks
------

The clocks and their constraints are listed below. The constraint column names
the LPF FREQUENCY statement that sets each clock's period for place and route.

============  ==================================  ===  ===================
Clock         Source                              MHz  Constraint
============  ==================================  ===  ===================
ctrl          clk_osc_25 pin, no PLL              25   PORT clk_osc_25
proc          PLL CLKOP                           100  NET clk_proc
eth_tx        PLL CLKOS                           125  NET clk_eth_tx
eth_txc       PLL CLKOS2                          125  NET clk_eth_txc
eth_rx        rgmii_rxc pin, general routing      125  PORT rgmii_rxc
eth_rx_delay  rgmii_rxc after its DELAYG          125  NET rxc_delayed
link_l_eclk   link_l_clk pin, ECLKSYNCB           200  PORT link_l_clk
link_l        CLKDIVF, link_l_eclk divided by 2   100  NET clk_link_l
link_r_eclk   link_r_clk pin, ECLKSYNCB           200  PORT link_r_clk
link_r        CLKDIVF, link_r_eclk divided by 2   100  NET clk_link_r
============  ==================================  ===  ===================

The edge clocks load only the IDDRX2F deserializers. eth_txc is eth_tx one
VCO period (2 ns) later and clocks only the ODDRX1F of RGMII TXC, so it has no
register path and no crossing. The eth_rx clock passes a DELAYG
of 127 taps in its pad and reaches its DCCA buffer through general routing
(see the pin plan). nextpnr does not carry the port's frequency through the
delay cell, so the delayed net has its own constraint. The route from the
delay cell is fixed before routing so that every seed sees the same clock
insertion delay.
That insertion has no figure, so the receive capture finds its sample point
from the received frames and tracks it (interface, section 2.2), and the
DELAYF controls that it drives are eth_rx registers.

Clock Tolerance
---------------

The engine is built for a local oscillator and two forwarded link clocks
that are each within 100 ppm of their nominal frequency, including
temperature and ageing. A link clock and proc can therefore be 200 ppm
apart. The Ethernet receive clock follows the PHY and is outside this
figure. Every buffer, window and bound that depends on a clock's frequency
was derived for 100 ppm, and each is checked below at the limit.

The checks at the limit are listed below, with a slow clock 100 ppm below
nominal and a fast clock 100 ppm above.

=============================  ==========================================  ==========================
Figure                         Worst case at the limit                     Margin
=============================  ==========================================  ==========================
Link data FIFO, 4,096 words    fast link, slow proc: the 4 us hold and     622 words
                               1,024-cycle frame wait take 14.24 us and
                               admit 1,425 words, and a 2,048-cycle read
                               admits 0.41 word more than it takes, so
                               the peak is 2,048 + 1,425 + 1 = 3,474
Lane rate                      fast link, slow proc: 43,949 symbols/s      10 %
                               against 48,823 symbols/s
Header crossing bound          slow link, fast proc: four link cycles      none needed
                               (40.004 ns) span at most five proc edges
Capture stamp error            100 ppm over one slot, section 5            stated per slot setting
Grid steered by headers        before the first PPS edge the grid runs     0.8 us of the 4 us
                               at nominal rate, and with one header error  missing-symbol margin
                               used per 1 ms slot at any load it lags by
                               16 x 0.2 us = 3.2 us
PPS window, 10,100 ticks       fast or slow oscillator: one second         1 us of PPS edge error
                               counts 100,010,000 or 99,990,000 ticks
PPS_TIMEOUT at reset           fast oscillator: one second counts          1 us of PPS edge error
                               100,010,000 ticks, 100 below the timeout
=============================  ==========================================  ==========================

The PPS window and the reset value of PPS_TIMEOUT are the tolerance plus
the stated PPS edge error of 1 us (100 ticks), derived in the timebase
section. An oscillator at the limit therefore takes every edge that is
within that error of its true second.

The testbench draws the oscillator anywhere within 100 ppm. Its PLL model
averages the input period from the first steady edge, because each edge is
placed on a 1 ps grid and a single period would be up to 25 ppm off at
25 MHz.

PLL
---

The PLL takes the oscillator as its reference and feeds back from CLKOP. The
settings are listed below. The phase frequency detector runs at 25 MHz, the
VCO at 25 x 4 x 5 = 500 MHz, CLKOP at 500 / 5 = 100 MHz and CLKOS and CLKOS2
at 500 / 4 = 125 MHz. A CPHASE of DIV - 1 gives no shift, so CLKOS2 lags
CLKOS by one VCO period, a quarter of its own period.

=============  =====
Parameter      Value
=============  =====
CLKI_DIV       1
CLKFB_DIV      4
CLKOP_DIV      5
CLKOS_DIV      4
CLKOS2_DIV     4
CLKOP_CPHASE   4
CLKOS_CPHASE   3
CLKOS2_CPHASE  4
FEEDBK_PATH    CLKOP
VCO (MHz)      500
=============  =====

The PLL reset input is not used. Loss of lock is handled by the reset sequencer.

Resets
------

Every domain has one reset, synchronous and active high, from its own
synchronizer in the top level. The synchronizer asserts its output at once,
without a clock, and releases it on the third rising edge of its clock after
the request ends. A domain whose clock has stopped is therefore already in
reset when the clock returns. In proc and in the two link domains, each unit
takes its reset from its own two-stage copy of that output, placed next to the
unit, because one register cannot reach every unit of a domain within a
cycle. Every unit of a domain therefore leaves reset in the same cycle, five
edges after the request ends. Four FIFO sides (the host receive FIFO's
write side, both sides of the report FIFO and the read side of each link
FIFO), the report framer and the receive MAC take one more two-stage copy of
their domain reset, a local copy. Its first flop asserts without a clock and
its second is a plain flop, and its output is the OR of the two. A local copy
therefore asserts together with the reset it copies, also while its clock is
stopped, and releases two edges after it (see the crossings section,
Dual-clock FIFO reset). The OR never carries the release from the first flop,
because the plain flop is still set on the edge after the first flop falls.
The OR's LUT of each of these copies is moved after placement to the legal
LUT site nearest the cells it drives, and the plain flop beside it, and every
routed run fails if an OR lies more than six tiles from them (floorplan
section, Local Reset Copies).

Every reset request of the sequencer and every flop of a synchronizer or copy
comes out of configuration set. Every domain is therefore in reset from
configuration until its sequence releases it, and on the first edge of every
clock, after configuration or after the clock has stopped during a reset, the
logic behind each port is already in reset. The logic of a unit whose clock
stops outside a reset keeps its state and goes on from it when the clock
returns.

The reset sequencer runs on ctrl. A power-on counter holds every domain in
reset for 256 ctrl cycles after configuration. The PLL lock output is then
synchronized into ctrl and must stay high for 256 ctrl cycles before proc and
eth_tx are released. A link domain is released once the PLL is stable and its
divided clock has been seen toggling for 256 ctrl cycles. The sequencer
watches each link clock itself, through a divider in the link domain that only
power-on clears, because the link reset cannot depend on logic that it resets.
A link clock that stops for 64 ctrl cycles (2.56 us) asserts that link's reset
again, and loss of lock asserts the proc, eth_tx and link resets. The
conditions are listed below.

======  ======  ==========  ============================================================
Domain  Clock   Reset       Held while
======  ======  ==========  ============================================================
ctrl    ctrl    rst_ctrl    power-on count running
eth_rx  eth_rx  rst_eth_rx  power-on count running
proc    proc    rst_proc    PLL lock not yet stable for 256 ctrl cycles
eth_tx  eth_tx  rst_eth_tx  PLL lock not yet stable for 256 ctrl cycles
link_l  link_l  rst_link_l  PLL not stable, or link_l clock not running for 256 ctrl cycles
link_r  link_r  rst_link_r  PLL not stable, or link_r clock not running for 256 ctrl cycles
======  ======  ==========  ============================================================

Release from power-up therefore takes 256 ctrl cycles, the PLL lock time and a
further 256 ctrl cycles, plus three cycles of the domain's own clock (five in
proc and the link domains). The
power-on counter and its done flag are, besides the reset flops above, the
only registers that take a value from configuration.

Reset of One Domain
-------------------

A reset of one domain alone restarts the logic of that domain and of nothing
else. Every dual-clock FIFO and register bridge between two domains is reset
as one unit by a reset of either side, and it shows neither valid nor ready
until both sides are out of reset and its reset handshake has completed, so
no port takes a transfer while the logic on either side of it is in reset and
no word written before the reset is read after it. The effect inside the
engine is listed below. What the host sees at the ports and registers is
given in the interface document, *shamisen-ta Interface*, section "Domain
Resets".

.. table:: Effect of a reset of one domain inside the engine

   ========  ==================================================================
   Domain    Effect
   ========  ==================================================================
   link_l/r  The receiver trains again and its FIFOs are reset. The symbol
             being received is rolled back, and a symbol whose words are
             being read is released from the other link with the reduced
             flag. The aligner takes the link down and lets it rejoin through
             admission, whichever of the FIFO reset and the fall of
             ``link_up`` it sees first.
   proc      Every proc unit restarts. The profile store and the loop state
             of every user are cleared within 512 cycles, the grid runs free
             from slot 0 at the 1 ms setting until the next PPS edge, bank 0
             is active and CONTROL is 0. The proc sides of the link FIFOs, the
             report queue and the proc bridge are reset with it.
   ctrl      The command parser, the register bus, every bridge, the MAC
             addresses, the MDIO master and the Ethernet counters restart. The
             request being executed stops without a response. The data path
             runs on.
   eth_rx    The receive MAC and the receive queue restart, and the frame
             being received is lost. The receive capture returns to SEARCH
             with both taps at 0, and the frames of the search are dropped.
             RX_CAPTURE_RETRAINS does not count it.
   eth_tx    The transmit MAC, the response queue and the report queue
             restart. The frame being sent is cut with a bad FCS, queued
             reports and responses are lost, and the batch counter restarts
             at 0.
   ========  ==================================================================

The first cycle after a reset is usable at once where the port does not cross
a domain. A frame whose preamble starts in the first cycle after a ctrl reset
is received and answered. One that starts in the first cycle after an eth_rx
reset is received as the first measurement of the capture search and dropped
like every frame of the search. An access that reaches the register bus
in the first ctrl cycle after its proc or link target leaves reset is
answered REFUSED, because the bridge handshake has not yet completed, and a
request that finds the response queue in reset waits and is answered once
the eth_tx reset and its handshake have ended.
