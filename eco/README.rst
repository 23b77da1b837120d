Metal-only ECOs
===============

A metal-only ECO changes the wiring of variant b's final layout and nothing else. Spare cells that the spare
stage placed after global placement take over a function, pins of the base move to their outputs, and the
router routes the touched nets again. No cell is added, removed, moved or resized, so the base layers of the
released layout stay as they are. Each folder here holds one ECO:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``metal.txt``
     - the connections that the stage makes, in the format below
   * - ``signoff.toml``
     - the ECO's bound on rerouted nets, a goal of its sign-off configuration
   * - ``*.patch``
     - changes of RTL or tests, if the ECO has any, for ``patch -p1`` from the project's root

Running an ECO
--------------

You build the released layout first (``make VARIANT=b gds``). The ECO targets read it as it stands and never
remake it. Then, for the ECO in ``eco/trial``:

.. code-block:: sh

   make VARIANT=b eco-metal ECO=trial THREADS=4 BACKEND_THREADS=4
   make VARIANT=b eco-checks ECO=trial
   signoff run signoff/pingtung_ddc-eco.toml -D eco=trial -j 4
   make VARIANT=b eco-drc ECO=trial

``eco-metal`` applies the source patches to a copy of ``rtl``, ``tb``, ``tests``, ``designs`` and
``constraints`` in ``build/b/eco_trial/source``, runs ``flow/eco_metal.tcl`` on ``build/b/backend/vt.odb``,
and writes ``eco.odb``, ``eco.def``, ``eco.v`` and the GDS into ``build/b/eco_trial``. The stage prints the
nets that it touched, setup and hold at both corners before and after, and its run time. It stops on any
marker of the router's checker and on any change of a cell. ``eco-checks`` runs the scan shift simulation on
the ECO's netlist and checks every spare that the patch does not take against the spare listing.

The DRC deck checks a fifth of the die's windows at each seed. ``eco-drc`` lists the windows that the
rerouted nets cross (``drc_windows.tsv``) and runs the sign-off drc check at seeds 1, 2, 3 and on, each into
its own folder, until every one of them has been drawn. It fails on a drc failure, and when a window is still
undrawn after 16 seeds (``ECO_DRC_SEEDS``). A seed that passed on the same GDS is not run again.

The patch
---------

Each line holds one statement, and ``#`` starts a comment. The stage resolves every name in the layout as
read before it changes anything, and stops at the first line that it cannot read.

.. list-table::
   :header-rows: 1

   * - Statement
     - Meaning
   * - ``spare NAME TYPE``
     - the spare ``NAME`` is taken; it must be in the spare listing as a ``TYPE`` (``nand2``, ``flop`` and so on)
   * - ``net NAME``
     - a new net, which must not exist yet
   * - ``connect INSTANCE PIN NET``
     - the pin leaves its net (a spare's tie net, or a base net) and joins ``NET``
   * - ``connect INSTANCE PIN net_of OTHER PIN``
     - the pin joins the net that ``OTHER``'s pin is on in the layout as read

A pin may be connected once. Every taken spare must be connected, and no spare may be connected without
being taken. Instances and nets are named as the DEF names them, with brackets escaped (``lane\[2\]``). Name
cells and nets that synthesis made, since they keep their names when the layout is rebuilt, and use
``net_of`` to reach a net that a repair or tree buffer drives. A spare flop keeps its clock and scan links, so
the loads of a cloned register go on the net of the spare's ``QN``.
