Vidalia-DPC release 1.0 (release run of commit dac716d)
=======================================================

Release 1.0 is commit dac716d. It adds the hand-off that an integrator can
read on its own (``make handoff``) and the release target (``make
release``) to the flow of commit d7a5197, whose layouts it leaves as they
were. The release run is one ``make signoff`` from a clean checkout of
dac716d into an empty build folder, with an empty home folder, from
07:13 to 10:56 UTC on 2026-12-26 (3 h 43 min, exit status 0). The
thread counts are the ones that the makefiles pin (8 for the lane flow, 4
for the top flow, 8 for each sign-off run), and the run was confined to
fourteen cores. ``signoff run --release`` then ran at each level on that
build (4 threads for the lane, 8 for the top), and ``make handoff`` built
and read back the views. To save time, each of these started as soon as
the build files that it reads were final, rather than after ``make
signoff`` had ended: the lane's release run from 10:02 to 10:19 UTC, once
the lane's sign-off had passed, and the top's release run (10:28 to
11:26) and ``make handoff`` (10:28 to 10:39) once the top's sign-off had
passed, while the own checks were still running. None of them writes a
file that another reads. The
excerpt of the console logs is ``runs/release-dac716d-excerpt.txt``, and
the manifest of the views is ``runs/handoff-dac716d.txt``.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Lane
     - Top
   * - Sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 31 checks
   * - Sign-off with ``--release``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 31 checks
   * - Setup WNS (SS)
     - +35.5 ps (sign-off); +51.6 ps over flops and memories
     - +53.8 ps over flops and memories; sign-off reads 0 ps at a borrowing lockup latch
   * - Hold WNS (FF)
     - +5.0 ps
     - +5.3 ps (func and shift)
   * - Own checks
     - every target passes
     -
   * - Hand-off
     - views built and read back
     - constraints within 0.001 ps of sign-off's at every port, mode and corner

Every stage of both levels gave the same files as the release run of
commit d7a5197 (``runs/vidalia_dpc-closure.rst``): the lane's and the
top's final GDS are equal byte for byte, as are the top's final DEF and
its final report, so every layout figure of that run holds for 1.0. The
top's floorplan check, run by hand on this build, passes with every
channel between lanes at 10.512 um.

Hand-off
--------

``make handoff`` wrote 26 files. Each hand-off constraints file was read
back in a new ``sta`` session without the sign-off helper, with the
hand-off netlist, parasitics and lane view, and compared with the
committed constraints port by port (``runs/handoff-readback-dac716d.txt``):

.. code-block:: text

   sdc_readback: SUMMARY PASS, 1788 slacks compared, 0 over 1.0 ps, worst difference 0.001 ps in mode func at the slow corner
   sdc_readback: SUMMARY PASS, 1788 slacks compared, 0 over 1.0 ps, worst difference 0.001 ps in mode shift at the slow corner
   sdc_readback: SUMMARY PASS, 1788 slacks compared, 0 over 1.0 ps, worst difference 0.001 ps in mode func at the typical corner
   sdc_readback: SUMMARY PASS, 1788 slacks compared, 0 over 1.0 ps, worst difference 0.001 ps in mode shift at the typical corner
   sdc_readback: SUMMARY PASS, 1788 slacks compared, 0 over 1.0 ps, worst difference 0.001 ps in mode func at the fast corner
   sdc_readback: SUMMARY PASS, 1788 slacks compared, 0 over 1.0 ps, worst difference 0.001 ps in mode shift at the fast corner

The skew schedule (doc/skew_schedule.rst) and the clock latency at the
port registers (doc/integration.rst) come from the same run. Every
memory clock pin is within 20 ps of its intended 100 ps offset at SS
(-95.2 to -103.5 ps). At FF the same pins stand 54.2 to 69.1 ps ahead of
the balanced latency, for information.

What failed or went unchecked
-----------------------------

- The top's floorplan check expected ``clk_scan`` and ``scan_mode`` on
  the south edge, where they stood until the fourth pass. It failed on
  this build for the two ports, and was corrected after the release to
  the pin plan of doc/top_floorplan.rst. It is not part of ``make
  signoff`` and does not run in CI, which places the lane only.
- ``runs/signoff.csv`` was not recorded again. The figures lie within
  its 2%, and the record check passed at both levels.
- The open items of doc/releases.rst stand as they were in the release
  run of commit d7a5197.
