IR-drop bound at full resolver duty
===================================

The specification limits the static drop to 2% of 1.2 V (24 mV) per rail at 1.25 times the
power of the dense-garble workload with the garble resolver continuously busy. The workload
cannot keep the resolver busy, so sign-off's ``ir`` check judges the workload's own power and
this run bounds the drop with every resolver unit switching at its activity inside jobs all the
time. It ran on the frozen routed layout (``build/layout-freeze``) with::

    make ir-bound RESULTS_DIR=build/layout-freeze

which writes ``build/ir-bound/layout-freeze/ir_bound.txt`` and the drop map
``ir_bound.png``, copied here as ``ir-full-duty.png``. It then ran with ``make ir-bound`` on the
layout rebuilt in ``build/layout`` (see `Rebuilt layout`_).

Activity inside jobs
--------------------

The bench's workload run (``+test=workload``) is simulated on the routed netlist without timing,
inside a monitor that ``flow/ir_bound.py probe`` writes from the netlist. Every cell is given to a
unit by its fan-out: a register or macro belongs to the unit in whose hierarchy it lies, and a
gate belongs to a unit when every data load of every net it drives belongs to that unit (scan,
reset and antenna loads are passed over). A job runs while the unit's state register is not 0.
The simulator writes each net's toggles and time high over the whole run as SAIF, and the
monitor counts, for each unit's nets, the toggles and the cycles high inside that unit's jobs.
The two counts of the same nets over the whole run agree within 0.02%.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Jobs
     - Busy in the workload
   * - front end, one per channel
     - ``u_core.u_garble_resolver.g_front_end[0..3].u_front_end``
     - 3,425 to 3,562 each
     - its own state
     - 1.8% to 2.4%
   * - back end
     - ``u_core.u_garble_resolver.u_back_end``
     - 4,642
     - its own state
     - 0.7%
   * - sample buffer, one per channel
     - ``u_core.g_channel[0..3].u_channel.u_buffer``, with its two SRAMs
     - 1,164 to 1,227 each
     - the front end of its channel
     - as that front end

The front ends are busy about 2% of the workload, well below the 11% that the specification
gives as the most that one job entry per channel allows. Each unit net then gets its density and
duty inside jobs, and every other net keeps its workload activity. The layout is extracted with
OpenRCX, the power is taken from the typical Liberty views, and OpenROAD's ``analyze_power_grid``
solves VDD and VSS, each fed at its six block pins on the bond pads of its own supply pads (the
sources of sign-off's freeze run). The pads' own current is left out.

Results
-------

The first version of the script raised only the resolver's own cells. A busy front end also reads
both banks of its channel's buffer every cycle, and the Liberty view of the 1P SRAM charges 68.9 pJ
for each read, so the buffers were added as units. At the workload's activity the script gives the
same core power as sign-off (74.66 mW against 74.6 mW).

.. list-table::
   :header-rows: 1

   * - Case
     - Core power
     - VDD 1x
     - VSS 1x
     - VDD 1.25x
     - VSS 1.25x
   * - workload (sign-off, run ``freeze``)
     - 74.6 mW
     - 1.05%
     - 1.10%
     - 1.31%
     - 1.38%
   * - resolver cells at full duty, workload duty kept (first version)
     - 81.05 mW
     - 1.143%
     - 1.196%
     - 1.429%
     - 1.495%
   * - resolver and its buffer reads at full duty
     - 133.45 mW
     - 1.435%
     - 1.595%
     - 1.794%
     - **1.993%**
   * - the same, TopMetal1 and TopMetal2 at half their resistance
     - 133.45 mW
     - 0.917%
     - 1.103%
     - 1.146%
     - 1.379%

Of the 133.45 mW, the resolver takes 15.23 mW (9.36 mW in the workload) and the sample buffers
59.46 mW (6.68 mW). The report's lines::

    Static drop, full duty               1x      1.25x      limit
      VDD (mV)                        17.22      21.53      24.00
      VSS (mV)                        19.13      23.92      24.00
    PASS ir-bound: both nets within 2.0% at 1.25 times the full-duty power

.. image:: ir-full-duty.png
   :width: 600
   :alt: static drop at 1.25 times the full-duty power, VDD and VSS

The bound passes, but VSS is 0.08 mV from the limit.

Cause and proposed fix
----------------------

The worst cells lie north-east of the core centre, at (2,020, 1,961) um on VDD and (2,084,
1,724) um on VSS, above the record queue and away from the resolver and the buffers. No core
supply pad stands on the north side, so the current of the whole core reaches that area over the
ring and the TopMetal straps from the west, south and east pads. The cells along the north and
east core edges already sit at up to 15.7 mV (VDD) and 17.9 mV (VSS), so nearly all of the drop
lies between the pads and the far edges of the core, in the feeds, the ring and the long straps.
The straps from the nearest core edge to the worst cells add less than 2 mV, so a finer strap
pitch over the resolver alone would not change the result. VSS is
about 11% worse than VDD because its pad feeds come off the Metal5 bus nearest the core.

The grid should be widened on its top layers before the layout is released. With the resistance
of TopMetal1 and TopMetal2 halved, which stands for doubling the width of every shape on them, the
drop at 1.25 times the power falls from 1.794% to 1.146% on VDD and from 1.993% to 1.379% on VSS
(run by hand with ``IR_LAYER_SCALE="TopMetal1 0.5 TopMetal2 0.5"``, into
``build/ir-bound/layout-freeze/wide_top``). The proposed change is to widen the core straps on both
layers from 2.2 to 4.4 um at the same 75.6 um pitch and the core ring from 4 to 8 um, keeping the
kit's spacing for wide TopMetal2. The VSS feeds, which pass under the outer VDD ring on Metal5,
cost about 2 mV more than VDD's in both solves, and more Metal5 width or cuts there would recover
part of that. The what-if does not separate the ring from the straps, so the rebuilt grid must be
solved again with ``make ir-bound``. The power grid scripts are unchanged by this run.

Rebuilt layout
--------------

On the layout rebuilt in ``build/layout`` (``6_final.def`` of 17:23, same grid scripts) the bound
still passes, and VSS reaches the limit. The worst VSS cell, at (2,085, 1,966) um, has 19.15 mV in
the solver's voltage file, which is 23.94 mV at 1.25 times the power. The report takes the larger
of that and the solver's own rounded figure (1.92e-02 V)::

    Power (mW)                     workload   resolver with reads
      whole core                      74.90      80.81     133.54
    Static drop, full duty               1x      1.25x      limit
      VDD (mV)                        17.13      21.41      24.00
      VSS (mV)                        19.20      24.00      24.00
    PASS ir-bound: both nets within 2.0% at 1.25 times the full-duty power

With no margin left on VSS, the grid change above is needed on this layout too. It was made in
release 1.1, with wider straps, a wider ring and VSS feeds on a top metal
(``runs/power-grid.rst``).

Bad inputs
----------

``make ir-bound-bad`` feeds each net from one west pad only (``tests/cases/ir_bound_one_pad.txt``)
and must fail, then removes the VSS solver result and must fail again::

    Static drop, full duty               1x      1.25x      limit
      VDD (mV)                        51.60      64.50      24.00
      VSS (mV)                        48.70      60.88      24.00
    FAIL ir-bound: VDD and VSS above 2.0% at 1.25 times the full-duty power
    FAIL ir-bound: cannot read build/ir-bound/layout-freeze/no_result/VSS.voltage.csv: [Errno 2] No such file or directory: ...
    PASS ir-bound-bad: both bad inputs were rejected

Not checked
-----------

- The bad inputs and the what-if ran on the frozen layout only. ``make ir-bound`` takes about
  16 minutes on three threads, and ``make ir-bound-bad`` about 15 more.
- The netlist runs without timing, so glitches are not counted, as in sign-off's power check.
- The back end and all four front ends are taken busy at once, and each buffer keeps its capture
  writes at their own rate inside jobs. The record queue's SRAMs keep their workload activity.
- Only the typical corner is solved, as sign-off does, and the drop is scaled by 1.25, which is
  exact for a static solve.
