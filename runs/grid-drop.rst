Static drop of the placed grid
==============================

We solved the supply grid of the first RTL placement (272.16 × 60.48 µm outline) with the flow's own solver
(``analyze_power_grid``) on a scratch copy, to size the grid before the workload exists. Everything here is an
estimate: the powers are the specification's functional peak (section Power estimate) spread by cell area, and the
macros' figures rest on their typical-only view.

Set-up:

* resistances as sign-off takes them for ASAP7: M1 1.268, M2 0.832, M5 0.463, M6 0.380, M7 to M9 0.401 Ω/sq, and
  17.2, 11.8, 8.2 and 6.3 Ω a cut for V1 to V3, V4 and V5, V6 and V7, and V8
* 47 mW of logic spread over the cells by area, 3.7 mW in each data bank and 1.8 mW in each tag macro, 80 mW in all,
  at 0.7 V
* the block's M9 pins turned into plain straps, and the sources of ``flow/bumps.py`` (six sites a rail, 72 points a
  rail on the M9 straps under 16 µm pads) made the only pins

.. list-table::
   :header-rows: 1

   * - Case
     - VDD worst drop
     - VSS worst drop
   * - 80 mW
     - 13.0 mV (1.86%), bank 3 at (161.8, 18.0) µm
     - 12.0 mV (1.71%)
   * - 100 mW (1.25 times)
     - 16.3 mV (2.32%)
     - 15.0 mV (2.14%)

The solver's own lines at 80 mW::

    [INFO PSM-0040] All shapes on net VDD are connected.
    Worstcase IR drop: 1.30e-02 V
    [INFO PSM-0040] All shapes on net VSS are connected.
    Worstcase IR drop: 1.20e-02 V

The 100 mW figures are the 80 mW ones scaled, since the static solution is linear in current. Both rails stay under
2.4% at the peak and 3% at 1.25 times it, with 3.8 mV to spare on VDD. To see which layers matter we set groups of
layers to zero resistance, one group a run, on VDD at 80 mW:

.. list-table::
   :header-rows: 1

   * - Layers at zero
     - Worst drop (mV)
   * - none
     - 13.0
   * - M8, M9, V8
     - 6.1
   * - M7, V7
     - 7.0
   * - M6, V6
     - 5.4
   * - M5, V5
     - 7.7
   * - V1 to V4, M1 to M4
     - 9.2

The worst point is over a data bank, where the SRAM's current arrives through the M5 straps alone, and M6 is worth
the most there.

On the final outline (264.87 × 58.86 µm) and the final placement, with the same powers and the bumps of
``flow/bumps.py`` for that die, the drop reads 14.8 mV (2.11%) on VDD and 14.7 mV (2.10%) on VSS, worst at the
even-set tag macro at (132.4, 9.6) µm. The centre column now lies midway between two bump columns. At 1.25 times the
load that is 18.5 mV (2.64%), still under 3%. The other phase of the bump grid, with a site over the centre column and
ten sites in all, read 13.6 mV on VDD and 16.9 mV on VSS, so the six-column phase stays. Not checked: the shift peak,
current density, and the drop with the workload's own activity, which sign-off measures on the routed block.
