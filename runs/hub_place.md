# irt_hub placement

## 56 um spine, RTL of 8212071

`make hub-place THREADS=3 HUB_BUILD=build/irt_hub_r4 SLICE_DB=build/irt_slice_r4/4_cts.odb` on
the slice of 8212071 (123.12 um square core, die 123.12 um) and the top with the AR skid
register. The spine is 56 um since cb616df (runs/hub_route.md), and the south and north pins
stand on M7 tracks.

```
hub die 528.498 x 302.130 um, slice 123.120 x 123.120 um, channel 12.000 um, spine 55.890 um
revision B registers: 411 at the spine centre
worst slack max 99.17
```

| figure | value | run |
|---|---|---|
| outline | 528.5 x 302.1 um, 1.749:1 | check_floorplan on 3_place.odb |
| setup WNS at SS, placed | +99.2 ps (+30.3 ps before the AR skid register, on the 125.28 um slice) | 3_place.log |
| cells of the top, placed | 31,234, 5.6% SLVT | check_vt_share on 3_place.odb |
| SLVT, top and eight slices | 9.6% | same |
| floorplan checks | 23 of 23 pass (keep-out at 176.17, 151.06 um; pins on their edges and layers) | check_floorplan |

## 44 um spine (superseded)

The hub places its own logic in the 44 um spine between two rows of four slices. The figures
below come from `make hub-abstract hub-synth hub-floorplan hub-place THREADS=6` on the slice at a
pending-queue depth of 8, whose views are abstracted from its database after the clock tree
(`build/irt_slice/4_cts.odb`). Timing is at SS with the slice's SS view, ideal clocks and the
platform's wire estimate.

![hub placement, placement density](irt_hub_place.png)

### Floorplan

From the floorplan log:

```
hub die 528.498 x 290.250 um, slice 123.120 x 123.120 um, channel 12.000 um, spine 44.010 um
revision B registers: 413 at the spine centre
pins west: 206
pins east: 156
pins south: 325
pins north: 132
```

The floorplan follows the smaller slice without any change of its own. The die is 1.82 times as
wide as it is high, the channels are 12.000 um, and the monitor keep-out sits at a third of the
width, x 166.2 to 186.2 um. The west and east pins stay within y 125.12 to 165.13 um of the spine.
The south edge has two pins fewer than at depth 16, because the AXI ID is now 6 bits.

Synthesis gives 73,416 um2 with the eight slices. After placement the top holds 31,829 cells
(taps and slices not counted), of which 10,539 are flip-flops and 182 clock gates.

### Runs

| run | slice depth | WNS SS (ps) | TNS (ps) | hold, ideal (ps) | cells | SLVT | slew limit misses |
|---|---|---|---|---|---|---|---|
| 4 | 16 | +44.2 | 0 | +0.41 | 32,390 | 5.7% | 470 report lines |
| 5 | 8 | +36.6 | 0 | +0.41 | 31,829 | 5.6% | 211, up to 216 ps |

Run 4 is the last depth-16 placement (south and north pins half inside the die, port buffers
legalized before repair, two repair passes). Run 5 is the same flow on the depth-8 slice, with
the chains stitched by clock gate and the thinner M5 to M8 supply stacks described below. Run 5 is
the database in `build/irt_hub/3_place.odb`.

The slew misses are on the south and north port nets (`dlv0_data`, `dlv1_data`, `axi_araddr`),
whose 133 um of wire over a slice is estimated at the platform's average resistance. They are
judged again at global routing.

### Scan

The chains were stitched in bands across the spine, which put most shift hops between registers
of different clock gates. After the tree such a hop shares the clock only down to the root pads,
and at depth 16 it took 2,050 of the 2,693 hold misses and most of the 5,716 hold cells. Each
chain now walks the registers of one clock gate before it moves to the next, with the ungated
registers in bins of 54 um, and the walk is cut into equal chains.

Counted on the global placement of run 5 (`3_1_place_gp.odb`):

| stitch | hops between flip-flops | hops across clock gates | scan wire (um) |
|---|---|---|---|
| bands across the spine | 10,510 | 7,419 | 16,707 |
| by clock gate | 10,510 | 190 | 34,825 |

The log gives eight `core_clk` chains of 1,268 and 1,269 flip-flops (chains 32 to 39, 190
groups) and one `ring_clk` chain of 368 (chain 40). The 16 first stages of the synchronizers stay
out of the chains.

### Worst path (run 5)

```
Startpoint: axi_arready (input port clocked by core_clk)
Endpoint: u_axi_read.gen_queue[1].u_queue.count_q[0]$_SDFF_PN0_
                        499.95  499.95 ^ input external delay
     1   21.97  140.99   89.20  589.15 ^ axi_arready (in)
                               1018.11   data arrival time
                                 36.55   slack (MET)
```

As at depth 16, the AXI ready input with its 45% budget crosses the wire from the south pin to
the AR queue counters.

### Open

* The slew misses on the south and north port nets are to be judged at global routing.
* The placement density heat map colours the first two channels although they hold no rows.
* The sign-off configuration still has no `[[macro]]` entry for the slice, so the early sign-off
  run cannot judge the constraints yet.
