Variant b's release layout timed at 800 ps
==========================================

Before the first layout of derivative C, variant b's release 1.4 layout was
timed with C's constraints, to see where the 89 ps that C takes from the
period must come from. The layout is the ECO ``single`` on the release 1.3
base, rebuilt from commit 308d5d8 byte for byte (final DEF sha256
``e4c696bd...``, base ``190c8cc8...``). ``scripts/path_groups.tcl`` timed it
with ``constraints/pingtung_ddc-c.func.sdc``, extracted parasitics, one
session for SS and one for FF, and sorted every endpoint's worst path into a
group by the units at its two ends. The ``out_ready`` paths, the one input
without a port register, have a group of their own. The sign-off command's
slack check was also run on the base layout under C's configuration
(``--only slack,corners``).

.. list-table:: Setup at SS, 800 ps, by group
   :header-rows: 1

   * - Group
     - Worst slack
     - Endpoints
     - Failing
     - Worst path
   * - ``out_ready``
     - -64.0 ps
     - 68
     - 65
     - ``out_ready`` to ``u_stream.skid_q[9]``
   * - halfbands
     - -62.2 ps
     - 1,712
     - 456
     - second halfband, ``pair_sum`` to its adder tree
   * - mac accumulate
     - -59.2 ps
     - 2,065
     - 507
     - ``lane[3]`` ``single_q_4`` to ``sum_q_5``
   * - configuration
     - -59.1 ps
     - 201
     - 36
     - ``cfg_ftw[7]`` to the NCO's ``lane_offset[118]``
   * - nco
     - -59.1 ps
     - 317
     - 57
     - ``phase_index[24]`` to ``out_cosine[22]``
   * - mixers
     - -59.0 ps
     - 460
     - 126
     - ``out_cosine[14]`` to a mixer tree bit
   * - envelope
     - -58.9 ps
     - 426
     - 81
     - zoom tree ``out_i[1]`` to ``square_sum[6]``
   * - adder tree
     - -56.8 ps
     - 462
     - 45
     - ``carry_i_9[0]`` to ``total_i_10[41]``
   * - zoom other
     - -52.1 ps
     - 832
     - 3
     - core reset synchronizer to a bank's address clock gate
   * - coefficient broadcast
     - -48.8 ps
     - 440
     - 27
     - ``bank_3[1]`` to ``lane[2]`` ``double_q_4[2]``
   * - record
     - -27.7 ps
     - 128
     - 9
     - core reset synchronizer to ``post_left[7]``
   * - ports
     - +52.3 ps
     - 180
     - 0
     - ``trig_out`` register to its pin
   * - stream
     - +85.4 ps
     - 85
     - 0
     - ``overflow_count``
   * - control
     - +93.4 ps
     - 487
     - 0
     -
   * - crossings
     - +266.5 ps
     - 463
     - 0
     -
   * - macros
     - +343.7 ps
     - 1,536
     - 0
     -
   * - scan chain
     - +383.8 ps
     - 8,327
     - 0
     -

Hold at FF does not depend on the period and stays as at release: +6.5 ps
at worst (a scan link), +37.8 ps on the ``out_ready`` paths.

.. code-block:: text

   signoff run signoff/pingtung_ddc-c.toml -D backend=build/b/backend --only slack,corners
   FAIL  slack        35 of 36 items passed, 222 s
           fail setup/func/SS: -0.058879 ns (at least 0), out_ready to u_stream.skid_q[9]$_DFFE_PP_/D; 1279 of 17635 endpoints miss, by 37.61 ns in all
   figures: period_ns=0.8 setup_slack_ns=-0.058879 hold_slack_ns=0.006406

Sign-off reads the same worst path 5.1 ps better than the flow's extraction
(-58.9 against -64.0 ps), and 1,279 endpoints fail.

What each gap asks of C
-----------------------

* ``out_ready`` (-64 ps of 373 ps). The path in the release layout is the
  input buffer, three hold buffers (about 100 ps at SS), four gates and a
  buffer that drives the 33 loads of the output stage's enable. It needs
  about 15% less delay. The hold buffers are there because the skid
  registers are clocked up to 40 ps before the mean arrival, and the port
  budget's minimum input delay is 0. Faster cells on the path, and loads
  kept near the north pins, are the levers. Useful skew is barred: the skid
  registers are port registers.
* Every register-to-register group of the data path (halfbands, MACs, NCO,
  mixers, envelope, adder tree, configuration) misses by 49 to 62 ps, 6 to
  8% of the path. These paths were left at 82% RVT before Vt recovery and
  92% after it, so LVT on the critical cones, which costs no area, should
  cover the gap alone.
* The reset fan-out from the core reset synchronizer to the bank clock gates
  and the record (-28 to -52 ps) needs the same.
* Ports, stream, control, crossings, macros and scan links keep 52 ps or
  more and ask nothing.

C's first layouts followed this: runs c-1 to c-5 lift the cells of the
near-critical cones to LVT before placement repair and aim repair 30 ps past
the period (runs/closure-c.rst).
