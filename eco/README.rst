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
   * - ``base.sha256``
     - the hash of the final DEF that the patch was written for; the stage refuses any other
   * - ``*.patch``
     - changes of RTL or tests, if the ECO has any, for ``patch -p1`` from the project's root, each against
       the locked file and applied in the order of their names

Running an ECO
--------------

You build the released layout first (``make VARIANT=b gds``). The ECO targets read it as it stands and never
remake it. Then, for the ECO in ``eco/trial``:

.. code-block:: sh

   make VARIANT=b eco-metal ECO=trial THREADS=4 BACKEND_THREADS=4
   make VARIANT=b eco-checks ECO=trial
   signoff run signoff/pingtung_ddc-eco.toml -D eco=trial -j 4
   make VARIANT=b eco-drc ECO=trial

``eco-metal`` copies ``rtl``, ``tb``, ``tests``, ``designs`` and ``constraints`` to
``build/b/eco_trial/source``, applies the source patches to the copy and points the copy's design file at
it, so that the released sources build and test unchanged. It synthesizes the copy at release settings
(``synth.v``, the netlist that the ECO's equivalence check compares with; without source patches the
released synthesis is copied). It checks that ``build/b/backend/vt.def`` is the base in ``base.sha256``,
runs ``flow/eco_metal.tcl`` on ``build/b/backend/vt.odb``, and writes ``eco.odb``, ``eco.def``, ``eco.v``
and the GDS into ``build/b/eco_trial``. The stage prints the nets that it touched, setup and hold at both
corners before and after, the worst slack through each taken spare and its run time, and writes the worst
paths through the taken spares to ``reports/eco_metal_spare_paths.rpt``. It stops on any marker of the
router's checker and on any change of a cell. ``eco-checks`` runs the scan shift simulation on the ECO's
netlist and checks every spare that the patch does not take against the spare listing.
``eco-picture`` draws the ECO's region with its taken spares and rerouted nets.

The ECOs here were written for variant b's final layout at commit e05d370, which builds from the locked
sources, and these targets, ``signoff/pingtung_ddc-eco.toml`` and ``flow/eco_metal.tcl`` run at that commit.
They are not part of the build or of CI. Variants b and C now build the single-shot trigger from their
sources, with the source patches of ``eco/single`` applied to a copy (see ``patches/README.rst``), so at
this tree's head ``eco-base`` refuses variant b's layout. With ``-D source=.`` the ECO's sign-off
configuration takes the released sources and their locked testbench, which runs the released bench on the
ECO's netlist.

The DRC deck checks a fifth of the die's windows at each seed. ``eco-drc`` lists the windows that the
rerouted nets cross (``drc_windows.tsv``) and runs the sign-off drc check at seeds 1, 2, 3 and on, each into
its own folder, until every one of them has been drawn. Four seeds run side by side on two threads each
(``ECO_DRC_JOBS``, ``ECO_DRC_THREADS``). It fails on a drc failure, and when a window is still undrawn after
32 seeds (``ECO_DRC_SEEDS``). A seed that passed on the same GDS is not run again. Once a seed has passed,
its window clips (about 300 MB) are removed, and ``clips.tsv`` in its ``drc`` folder keeps the box and grid
window of each clip for the count. A seed that failed keeps its clips.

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
