029 Pin wires in the partition abstract, M6 straps across the channels
=======================================================================

The whole sign-off run of the top of run 028 (``build/signoff/prutah_sync`` on
the build of that run, from a checkout of commit 89f0022) passed every timing,
clock, electrical, equivalence, LVS and coverage check, and failed two:

::

    fail rules/Lef58EolKeepOut/M5: 576 ... _04520_ and inst:u_chain0 at 86.640 146.964 um ...
    fail rules/Lef58EolKeepOut/M6: 126 ... _04470_ and inst:u_chain0 at 190.940 259.712 um ...
    fail drop/VDD: 26.787 % (at most 0.8), 188 mV at scan_in_held[4]$_DFF_P_ (192.672, 1.89)

End-of-line faults at the partition pins
----------------------------------------

Every fault lay where a top wire ends on a partition pin. The abstract keeps
the partition's own metal in a 1 um band along its edges as obstructions
without a net, and that metal includes the wire into each pin, drawn over the
pin itself (``out_valid`` at 185.906 to 185.976 um, its wire as an obstruction
from 185.893 um). The routing check took that wire as another net's metal
inside the keep-out of every wire end on the pin. The router, which knows the
pin, reported none.

``scripts/abstract_pin_shapes.py`` now moves each obstruction that touches a
pin on its layer, within the pin's width, into the pin's port (459 shapes, 376
of 377 pins). On the unchanged DEF of run 028 the routing check then passed
(``build/signoff/routing_abs2``). A first version that took all metal connected
to a pin swept in shapes of other nets and gave 273 shorts
(``build/signoff/routing_abs``).

Static drop at the foot of the middle channel
---------------------------------------------

The top had M6 straps along the spine only, to keep the partitions' M6 edge
pins free, so the M5 straps of the channels were fed from the spine down more
than 100 um of M5. The registers at the foot of the middle channel saw 26.8%.
The top now lays M6 straps across every channel on the lines of its row's
partition straps, from each row's lowest VDD line to its highest. The
partitions' pins stand off those lines, and the macro grid's halo keeps the
straps 1 um from the partitions, so each channel's M5 straps meet the M7 strap
above them through a short M6 bridge. The first try counted the partition's
strap shapes instead of its strap lines, so its straps ran on over the spine
between the spine's own, and the global route overflowed on 21 gcell edges at
the west edge of the response store. The run is that of commit fc54336.

.. list-table:: Top, run 028 against run 029
   :header-rows: 1

   * - Figure
     - Run 028
     - Run 029
   * - routing check, end-of-line faults
     - 702
     - 0
   * - static drop, VDD and VSS, sign-off
     - 26.79% and 26.58%
     - 0.73% and 0.67%
   * - drop of both levels added, VDD and VSS
     - not measured
     - 0.99% and 0.95%
   * - setup and hold WNS, flow, extracted
     - +55.5 ps, +18.6 ps
     - +35.8 ps, +10.9 ps
   * - flat setup and hold of the whole block
     - +32.88 ps, +7.63 ps
     - +32.88 ps, -0.58 ps
   * - cells with taps
     - 42,013
     - 42,026

The flat hold misses by 0.58 ps on two input ports of the top,
``in3_i[16]`` to ``u_pipeline.input_i[88]`` and ``in2_valid`` to
``u_pipeline.input_valid[2]``. The port delays count from the mean clock
arrival at the registers, and the partitions' real trees, which the flat
session reads, bring that mean 37 ps earlier than the top's own tree, while
the sign-off command times the top by the partitions' views and passes its
hold. The miss stands in ``signoff/pending``. An ECO stage on the routed
database with a hold buffer on each of those inputs is the next step.

Sign-off of run 029
-------------------

The whole run of the top (``build/signoff/prutah_sync``, from a checkout of
commit 082036c, 7,300 s on four cores) passed 27 checks, routing and ir among
them, with setup +33.5 ps at SS, hold +6.9 ps at FF, 53.2 ps of skew and 24.9 mW.
It failed two, which stand in ``signoff/pending``:

::

    fail rule/V4.S.1-2-3: 13 of 'Min. spacing between V4 : 33nm' at (122.36, 146.92) ...
    fail rule/V5.S.1-2-3: 32 of 'Min. spacing between V5 : 33nm' at (201.01, 31.44) ...
    fail sync_chain: no run of its own has judged this GDS

The via markers lie at the partitions' pins, where the top's vias now land on
the pins' wires that the new abstract gives the ports, next to the partition's
own vias. The deck never finished on run 028, so whether the old abstract was
clean of them is not known. The partition GDS in the top's build had been
streamed again by the top's make, whose GDS rule follows file dates, after the
partition's passing run had judged its first copy, and the two differ in their
date headers.
