046 TILE_CYCLES_MAX after an APB reset, on both products' spares
================================================================

After ``apb_presetn`` alone, TILE_CYCLES_MAX read 0 while the core went on coding tiles, until one tile took
more lane cycles than every tile before the reset. The core side requested a crossing of its maximum only when a
lane's count exceeded it, and the APB reset clears the APB copy (``dst_data`` of the 16-bit ``cdc_handshake``),
so the kept maximum never crossed again. The other APB-side copies of core state were read for the same fault:
the event counters count events, not state, and STATUS.CORE_READY, STATUS.BUSY and the core's copy of
CTRL.ENABLE are levels that cross through ``sync_bit`` at every cycle. Only TILE_CYCLES_MAX is sent on a change
alone.

The change (``eco/cycles_max``, specification, section TILE_CYCLES_MAX after an APB reset) was made on release
1.4's layout (DEF d2caaecdce60...) and on release 1.6's compact layout (87dd9601f28e...), in the metal layers
alone, with the machine's flow rebuilt from a clean build at 39b551b (both start DEFs byte for byte).

Patches and bench
-----------------

``scripts/eco_cones.py`` on the patched synthesis (``make cycles-cones``): 298 registers of ``u_regs.`` checked
by the solver, one changed register input (``u_regs.cycles_changed``'s ``D``) and four new registers
(``u_regs.cycles_delivered``, ``u_regs.cycles_kept``, ``u_regs.u_delivered_sync.first_stage`` and ``.q``).

The bench step (verification plan, section Release 1.7) on the released RTL (``make cycles-bench-fault``)::

  MISMATCH cycle 109589: TILE_CYCLES_MAX reads 0 after tile 241, 14921 before APB reset alone
  MISMATCH cycle 120485: TILE_CYCLES_MAX reads 0 after tile 242, 14921 before APB reset alone
  MISMATCH cycle 131381: TILE_CYCLES_MAX reads 0 after tile 243, 14921 before APB reset alone

On the patched RTL every run of the patched bench passed (``make cycles-bench``, 12 runs).

Trials of the stage
-------------------

Each trial ran ``make cycles-eco`` for a product, about a minute each, and was judged by the stage's report
before any sign-off.

======= ========================================================= ==============================================
Trial   Stage                                                     Seen
======= ========================================================= ==============================================
1       one scan chain named for each register, spares chosen by  ``hsc``: the APB register on a spare 356 um from
        the places of their nets, clock from the chain's members  its leaf net; chain 0's nearest register file
                                                                  register 752 um from its spare
2       spares drawn to a named cell, core registers in chain 2,  ``hsc``: the first stage 286 um from the second,
        clock from every chain of the clock                       driven through a spare buffer
3       each register keeps the nearest spare to its cell         ``hsc``: both stages on a leaf net of lane 2's
                                                                  clock gate (``..._u_clock_gate_u_cell_copy11``);
                                                                  compact: the APB register on a counter's gated
                                                                  leaf (``clknet_leaf_0__00565_``). The stage
                                                                  checked only the leaf's own driver
4       leaf with no clock gate anywhere on its path; the first   committed
        stage by the second, nothing between them; the kept mark
        ahead of the chain register beside it (``hsc``)
======= ========================================================= ==============================================

With the stage of trial 4, release 1.3's change on release 1.2's layout (rebuilt at ae73704) gave a DEF of
SHA-256 055379c04533..., not release 1.3's 52e08dacd545...: the new rule that drives a far register output
through a spare buffer added one for release 1.3's register (155.4 um). That rule now applies to tables that give
``eco_registers``, and release 1.3's DEF came out byte for byte (commit 3e55f7c). Both changed layouts were the
same before and after (``hsc`` 897fbaaffe59..., compact 76c1420b3a97...).

Sign-off
--------

* ``signoff run signoff/hsc_cycles_max.toml --only logic,timing,layout`` (``build/signoff/cm-hsc-1``): 21
  passed.
* The same on the compact layout (``cm-compact-1``) failed crossings: ``synchroniser/cycles_delivered: matches
  no crossing``. The configuration's ``[files]`` still named hsc's released DEF and GDS, because the script that
  wrote it from ``signoff/hsc.toml`` replaced only the compact flow's paths; once corrected, ``cm-compact-2``
  passed 21 checks.
* ``make cycles-signoff PRODUCT=hsc SIGNOFF_ARGS=--record`` and the same with ``PRODUCT=hsc_compact``, side by
  side, about 16 minutes each, with ``nets_rerouted`` held to 106 (set to 110 after the run, when the bound's
  count was corrected to 7 repeated nets and 18 tie nets)::

    SIGNOFF PASS hsc_cycles_max: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hsc_compact_cycles_max: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  frozen       9 of 9 items passed
      base_layers 0 changes, clock_tree 0 changes, ports, pins, pin_order, outline, via4, met5 0 changes
    PASS  goals        11 of 11 items passed
      cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 32 (hsc), 44 (compact)

* Own checks (``make cycles-checks``, ``cycles-floorplan-fault`` and ``cycles-eco-fault`` for each product):
  clock tree, clock layers, SRAM capture hold, utilization, floorplan and scan, four-state reset on the patched
  RTL, scan shift of all eight chains (chain 2 at 1,223 flops and chain 7 at 230), SDC targets: all passed. The
  floorplan check failed on the used list without the spare flops (``the core clock's chains differ by 4
  flops``), and the stage stopped on a start cell moved by a site.

========================================= ==================== ==================== ==================== ====================
Figure                                    hsc before           hsc after            compact before       compact after
========================================= ==================== ==================== ==================== ====================
Setup, ss, func                           +0.482 ns            +0.432 ns            +1.223 ns            +1.223 ns
Setup into ``u_regs.cycles_changed``      +0.972 ns            +0.432 ns            (not read)           +1.280 ns
Hold, ff                                  +0.117 ns            +0.117 ns            +0.093 ns            +0.093 ns
Power, clock power                        123.54, 18.88 mW     123.56, 18.88 mW     121.96, 17.62 mW     121.98, 17.63 mW
Static IR drop                            0.37%                0.37%                0.33%                0.33%
``core_clk`` insertion, skew (own check)  3.397, 0.555 ns      3.397, 0.555 ns      2.923, 0.474 ns      2.923, 0.473 ns
``apb_pclk`` insertion, skew              1.814, 0.330 ns      1.814, 0.330 ns      1.345, 0.254 ns      1.351, 0.261 ns
Spares used                               0                    13                   0                    13
Nets rerouted                             --                   32                   --                   44
DRC, LVS                                  0, clean             0, clean             0, clean             0, clean
========================================= ==================== ==================== ==================== ====================

The before figures are runs 039 and 044, and the hsc setup into ``u_regs.cycles_changed`` before the change
comes from ``signoff run signoff/hsc.toml --only slack`` on release 1.4's DEF (``build/signoff/base-hsc-slack``).
In ``hsc`` the new term lengthens the comparator's path into ``u_regs.cycles_changed`` by two spare gates and
their wires, about 100 um each way, so that endpoint becomes the worst, 0.050 ns below release 1.4's worst
(``u_packer.m_axis_tdata[18]``, +0.482 ns, unchanged). The compact layout's figure for that endpoint before the
change was not read, since no sign-off of release 1.6's compact layout ran on this machine.

Not run here: the hand-off and the release run from a clean clone (run 047).
