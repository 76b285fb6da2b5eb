024 Partition outline for 54% after routing
============================================

The routed partition of run 021 filled 58.10% of its placeable area against
the specification's 54%. The outline had been sized for 54% after placement
(53.72% in run 018), and the clock tree, about 2,700 hold buffers before the
SRAM inputs and the repairs on the global routes then added 8.15% of cell area
(7,494.5 to 8,105.3 um2). The floorplan now multiplies its planned area by that
growth (``closing_growth`` = 0.08 in ``flow/sync_chain/settings.tcl``), and the
placed check holds the placed partition to 54% less it, within 2 points. The
netlist is that of run 018, unchanged.

The fitted outline is 424 rows by 3,444 sites, 185.976 x 114.480 um, against
183.060 x 110.160 um before. Its block spine comes to 32.34 um against the
planned 36.00 um, within the tolerance of 5 um, and the top took a spine of 32.4
um with it (run 026). The run is that of commit c70945b, from the floorplan on,
four threads.

.. list-table:: Routed partition, run 021 against run 024
   :header-rows: 1

   * - Figure
     - Run 021
     - Run 024
   * - outline
     - 183.060 x 110.160 um
     - 185.976 x 114.480 um
   * - utilization, placed
     - 53.72%
     - 49.71%
   * - utilization, routed
     - 58.10%
     - 53.76%
   * - cells with taps, routed
     - 49,250
     - 49,466
   * - setup WNS at SS, flow, extracted
     - +28.6 ps
     - +32.8 ps
   * - hold WNS at FF, flow, extracted
     - +14.3 ps
     - +14.9 ps
   * - setup slack at SS, sign-off
     - +36.5 ps
     - +40.5 ps
   * - hold slack at FF, sign-off
     - +12.5 ps
     - +14.9 ps
   * - clock skew and port skew, sign-off
     - 17.0 ps, 7.0 ps
     - 23.9 ps, 10.2 ps
   * - static IR drop, sign-off
     - 0.67%
     - 0.28% (1.96 mV)
   * - power on the workload, sign-off
     - 39.2 mW
     - 39.0 mW

The sign-off command's own utilization, which counts the macros as placed
cells, reads 58.95% on the new outline. The specification's figure is the
project's, cell area over the placeable area (design review, row R6).

The whole sign-off run (``signoff run signoff/sync_chain.toml -j 4``, folder
``build/signoff/full_sync_chain_024``, from a checkout of commit 62275ef) passed
26 checks, among them slack, clocks, electrical, routing, drc, lvs, ir, power,
gatesim, equiv, crossings and coverage (100% of lines and branches). It failed
on ``record``, since ``runs/signoff.csv`` still holds run 021's die area, and
stayed open on ``mutants`` (21 of 30), which that checkout's bench did not yet
catch. The deck ran on 46 of 228 windows and found no marker beyond the 17,991
of the rules that stock blocks break too. The bench of that checkout was the top
RTL before its chain offsets were widened, so its function checks are not those
of the frozen RTL.
