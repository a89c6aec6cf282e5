# Out-of-context timing of the link receiver core

`link_rx_core` (deskew, deframer, CRC, stamp, the FIFOs into proc and the register target) was synthesized and placed alone on the LFE5U-85F in CABGA554 at speed grade 8, against 133 MHz on both of its clocks, a third above the 100 MHz link and proc clocks. The I/O part of `link_rx` (ECLKSYNCB, CLKDIVF and 13 DELAYF and IDDRX2F) cannot be placed out of context, because nextpnr requires DELAYF to connect straight to a top-level port, so the unit was split into `link_rx` and `link_rx_core`. The four seeds below were run with these commands each:

```
yosys -q -p "read_verilog rtl/link_rx_core.v rtl/link_fifo.v rtl/link_deskew.v rtl/link_deframer.v \
    rtl/link_crc32.v rtl/link_regs.v rtl/async_fifo.v rtl/sync_bits.v rtl/gray_sync.v; \
    synth_ecp5 -nowidelut -top link_rx_core -json core.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json core.json --out-of-context --freq 133 \
    --seed <seed> --report report.json --detailed-timing-report
```

Yosys 0.69 and nextpnr 0.11.1 were used, with the default placer. No allow-fail option was given, so a run below 133 MHz returns an error. `make ooc-link` runs the same core through the flow's `ooc` target, which reads every file in rtl/ and uses the static placer.

## 1 Results

Every seed at commit 50c9019 meets 133 MHz on both clocks with the data FIFO's commit and rollback (`link_fifo`) in place. Fmax is in MHz after routing, and the cell counts are from nextpnr after packing. The first rows are the current core, the rows marked 28ea423 the version before the change.

| Seed | link_clk | clk_proc | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD |
|---:|---:|---:|---:|---:|---:|---:|
| 1 | 149.0 | 158.0 | 3,808 | 2,060 | 47 | 12 |
| 2 | 151.0 | 158.0 | 3,808 | 2,060 | 47 | 12 |
| 3 | 152.5 | 165.9 | 3,808 | 2,060 | 47 | 12 |
| 4 | 152.6 | 160.4 | 3,808 | 2,060 | 47 | 12 |
| `make ooc-link`, static placer | 145.8 | 183.8 | 3,825 | 2,060 | | 12 |
| 1, 28ea423 | 147.9 | 190.5 | 3,861 | 2,004 | 47 | 12 |
| `make ooc-link`, 28ea423 | 137.7 | 222.2 | 3,831 | 2,004 | | 12 |

The lines of the flow target read:

```
Fmax (MHz)
  clock                 achieved    target  result
  clk_proc                183.82    133.00  PASS
  link_clk                145.79    133.00  PASS

Crossings, worst routed path (ns)
  posedge clk_proc             -> posedge link_clk                1.16
  posedge link_clk             -> posedge clk_proc                1.17
```

## 2 Cause and fix

### First version to 28ea423

The first version reached 102.2 MHz on the link clock. Its CRC update was written as the bit-serial loop over 48 bits, which yosys mapped to about ten LUT levels. The update is linear, so each output bit was rewritten as a parity of fixed input bits, with the masks computed by a constant function from the same loop. A random test of 2,000 words matched the loop. The next limits were the FIFO fill state (a pointer subtraction feeding the deframer's room check), the reset hold of the FIFO as a six-input OR in front of every ready, the window comparison of the deskew in the same cycle as the run update, and the Gray-to-binary conversion as a ripple chain. The fill state and full flag are now registered after the current push, the room check is made at header word 0 from the incoming N, the hold is one register, the window comparison has its own cycle, and each binary bit is a parity of the Gray bits above it.

The core then used 4,756 LUTs against the plan's estimate of 3,000 per link. The per-pair window search of the deskew was moved into LUT RAM with one shared datapath that visits the pairs after each tap, and the 13-way bit-alignment multiplexer was replaced by a shift in four stages, which saved about 900 LUTs. That change cost seed 1 its margin (131.9 MHz), through a 12-bit comparison of the word count in the deframer, and registering that comparison restored it. The flow's own target, with the static placer, then missed at 130.0 MHz on a path from the window-state LUT RAM through the offset arithmetic of the centre choice. That choice now reads the entry in one cycle and computes in the next.

| Commit or step | link_clk (seed 1) | clk_proc (seed 1) | LUT4 before packing | Registers |
|---|---:|---:|---:|---:|
| 8605d07 first version | 102.2 | 150.2 | 3,174 + 463 CCU2C | 2,488 |
| CRC as parity trees | 104.4 | 147.9 | 3,267 + 463 CCU2C | 2,488 |
| Registered FIFO fill state | 105.5 | 144.1 | 3,286 + 463 CCU2C | 2,504 |
| One-register hold, room at word 0 | 115.9 | 140.5 | 3,288 + 463 CCU2C | 2,505 |
| 3f91f05 window compare split, parity Gray decode | 144.6 | 167.5 | 3,208 + 463 CCU2C (4,756 COMB) | 2,506 |
| Shared window search in LUT RAM | 148.7 | 184.0 | 3,200 + 287 CCU2C | 2,001 |
| Staged bit-alignment shift | 131.9 (fail) | 182.8 | 2,779 + 287 CCU2C (3,853 COMB) | 2,001 |
| 632dd58 registered body-complete flag | 147.9 | 183.5 | 3,875 COMB | 2,001 |
| c4e0eeb registered link_up and clock_running | 144.6 | 178.3 | 3,818 COMB | 2,004 |
| same, `make ooc-link` with the static placer | 130.0 (fail) | 197.9 | 3,851 COMB | 2,004 |
| 28ea423 centre choice in two cycles per pair | 147.9 | 190.5 | 3,861 COMB | 2,004 |

### Commit and rollback

The data and record FIFOs became one unit, `link_fifo`, whose committed pointers cross under a toggle handshake. The first build missed in the flow target with the static placer:

```
  clk_proc                162.52    133.00  PASS
  link_clk                122.91    133.00  FAIL
```

The worst path ran from the FIFO reset hold through `fifo_in_reset` and the new room check at header word 1 into the clock enable of the event register (8.14 ns, 6.30 ns of it routing). Room is now registered every cycle and read at word 1, with two record entries kept in hand for the records that the registered count can miss. The next limit was the full flag, which added the push to the write pointer, chose the rollback pointer and then subtracted the read pointer (8.53 ns, wr_hold to wr_full through two carry chains). The flag is now compared for each outcome (stay, push, roll back) straight from registers and chosen at the end. The last limit was an unchanged path in the deskew, the per-pair repeat compare feeding the clock enable of the good flags (7.56 ns, 132.3 MHz). That compare is now registered, which adds one cycle to the judgement of each tap.

| Step, `make ooc-link` (static placer) | link_clk | clk_proc | TRELLIS_COMB | Registers |
|---|---:|---:|---:|---:|
| 28ea423, before the change | 137.7 | 222.2 | 3,831 | 2,004 |
| `link_fifo`, room judged at header word 1 | 122.9 (fail) | 162.5 | 3,800 | 2,046 |
| room registered a cycle ahead | 117.3 (fail) | 175.6 | 3,817 | 2,047 |
| full flag chosen per outcome | 132.3 (fail) | 157.5 | 3,900 | 2,047 |
| deskew repeat compare registered (50c9019) | 145.8 | 183.8 | 3,825 | 2,060 |

## 3 Not met or not checked

The core uses 3,808 LUTs, 27 % above the plan's estimate of 3,000 per link. The deskew (parallel observation and the four-word history of every pair) and the CRC trees are the largest parts. Hold time was not analysed, because nextpnr 0.11 reports setup only. The I/O part, the edge clock and the IDDRX2F to fabric transfer were not timed here and are covered only in the full-design run. The crossing paths inside the core were timed by nextpnr as ordinary paths between the two clocks, and the crossing bounds of the specification (bound D of the commit word among them) were not checked on this run.
