Loader band and channel-end drivers
===================================

The global route after the clock tree overflowed by 5,528 on the 260 um strip (*Channel congestion*). Sorting
the congestion report by region and net showed three groups of overflow:

- 3,197 in gcells over the banks, almost all vertical and on capacity 0, which the macros leave only on Metal5. The
  nets there were the corner word (``corners[*]``, 1,846 report entries), the loader's write data and repair
  buffers (``wireN``, ``fanoutN``) strung from the crossbar column straight across the bank rows to a bank's
  address logic in another channel. One such chain ran from ``u_fetch`` at (1996, 391) to ``bank[4]`` at
  (877, 905).
- 658 in the west strip, vertical. The corner registers sat at the north end of the strip, 700 um from their pins.
- 1,467 east of the array, in the crossbar column and around the solver.

Two changes were tried on the same synthesized netlist as that run:

1. The loader was packed into a band of the strip beside the west pins, at half density (405 um tall), in place of
   the whole height of the array.
2. Every cell in the strip or the crossbar column whose loads all lay in one channel (164 cells, most of them bank
   address drivers of the crossbar) was moved to that channel's end, and the channel buffers were extended from
   the write data to every net reaching banks or bank cells in more than one channel (222 buffers, each at the
   channel end on its driver's side).

Both made the global route worse, with the 260 um strip (run A) and with a 180 um strip (run B):

================ ========= ======= ======= ======= ========
run              strip     strip   array   east    total
================ ========= ======= ======= ======= ========
before           260 um     658     3,320   1,467   5,528
A                260 um    3,213   11,672  3,289   18,174
B                180 um    2,624   11,661  1,169   15,454
================ ========= ======= ======= ======= ========

The packed loader crowded its own band (over 1,000 per 100 um bin at mid-height), and the drivers and buffers at the
channel ends crowded the mouths where all read data leave the channels, so the read data of every channel were
routed over the banks instead (``bank[*].u_bank.rdata[*]`` rose to 4,154 entries over the array). The narrower
strip left the east with less overflow.

What follows
------------

The loader is spread over the whole strip again, and no cell is moved to a channel end. The channel buffers for any
net that reaches more than one channel stay. The corner word no longer crosses the die: the loader holds it and
returns the one corner that the solver selects (36 bits and a 2-bit select instead of 144 bits). Neither run went on
to detailed routing.
