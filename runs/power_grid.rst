Power grid trials
=================

The first full layout (sign-off run of d31c77c) failed the static drop at
VSS 24.7% (173 mV) and VDD 14.7% (103 mV) against 3%. The worst pins were
the queue macros on the south edge::

    u_user_queues.g_user\[2\].u_queue.u_macro  VSS  43.92  15.02  0.173056
    u_user_queues.g_user\[4\].u_queue.u_macro  VSS  52.35  15.02  0.167988

That grid had M7 joins of 0.544 um only every 28.8 um, a coarse 1.6 um mesh
on M8 and M9 at 28.8 um, and no M7 or M9 over most macros, so a queue's
9.6 mA went out over M6 for up to 14 um. Its feed list also left out the
bumps whose centres lie within 30 um of the edge, among them the VSS row
at 5.08 um that sits under the queues.

Method
------

Each variant was judged on one database, the final layout of that run, with
its grid ripped up and drawn again and the rest unchanged, by
``flow/ir.tcl`` (OpenROAD's analyze_power_grid) with each instance's power
from the sign-off power run (177.8 mW at TT) and every bump pad that
overlaps the core as a feed (doc/integration.rst, Supply). Four threads,
about eight minutes a variant.

========  ====================================================  ======  ======
variant   grid                                                  VDD     VSS
========  ====================================================  ======  ======
old       as sign-off read it, fed by every overlapping pad     12.18%  8.62%
g1        M7 0.544/10.8, M8 1.6/5.4, M9 2.0/10.8; macro grid    3.45%   4.09%
          M5 0.12/1.08, M6 0.288/2.7, M7 0.544/5.4
g2        g1 with M7 0.544/5.4 and M9 1.6/5.4                   2.66%   3.51%
g3        g2 with core M5 0.12/2.7                              2.26%   1.79%
g4        g3 with macro M7 0.544/2.7                            2.16%   1.74%
========  ====================================================  ======  ======

Widths and pitches are for each net, in um.

The old grid with the full feed list still dropped 8.6 to 12.2%, so the
feeds alone do not explain the miss. After g1 and g2 the worst pins were no
longer macros but cells in the channels between queue columns, at rows next
to where two queues meet::

    macro_clock_buffer_10  VSS  M1  120.906  27.0  24.6 mV  (g2)

That rail ran 10 um across the channel and reached M5 through a single
stack in its middle, because the two VSS straps of the 5.4 um pitch fell just
outside its ends. The SRAM clock buffer at its end draws 27 uW. With M5
every 2.7 um (g3) the same pin dropped 12.5 mV. Denser M7 over the macros
(g4) gained only 0.1%, at the cost of M7 tracks over the queue cluster, so
g3 went into the flow (flow/pdn.tcl).

After g3 the worst VDD pin is again a channel cell by a queue
(macro_clock_buffer_17 at 59.1, 26.7 um, 15.8 mV), and the queue cluster as
a whole sits at 10 to 16 mV, against 3 to 6 mV elsewhere.

Not checked in these trials: DRC and routing of the new grid, which only a
full run shows, and sign-off's own drop analysis, whose feeds are points
every 2 um along the same strap pieces rather than the whole pieces.
