Release 1.7 candidate, variant b (superseded)
=============================================

Run release-b7 is ``make signoff VARIANT=b`` on a clean clone of commit
3d3551a, beside the specification's folder, with an empty build folder and
an empty HOME, at the default 8 threads, side by side with run release-a9
and CI. Its lines are in ``runs/release-b7.txt``.

It rebuilt run status-b1's layout byte for byte (final DEF sha256
``722de762...``). The sign-off command gave SIGNOFF PASS with 29 checks
passed, and every project step passed: ``signoff: SIGNED OFF, every step
passed``. The hand-off models lay within 2.11 ps of flat timing.

CI on a clean clone of commit ae09d7f, which builds the same layout, then
failed one step of 15, variant b's flow check, which ``make signoff`` does
not run: the trigger's port register stood 17.4 um from ``trig_out``, over
the floorplan check's 15 um. Derivative C had met the same case in release
1.6 and draws the register and the inverter after it within 12 um of the pin
once the chains are stitched (``port_chain_reach``). Variant b now does the
same, in ``flow/settings_b.tcl``, which only variant b reads, and its
layout was built again (run status-b3), so this run's layout is not the
release's.

.. code-block:: text

   check registers_trig_out: FAIL the port register trig_out$_SDFF_PP0_ and 1 cells after it lie at most 17.4 um from trig_out, limit 15.0
   FAIL: 1 checks missed
   14 passed, 1 failed
