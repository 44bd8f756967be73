015 Designed clock trunk
========================

Until now the clock tree stage gave the whole core clock to the tree builder. On the placement of run 013 its
routed tree reached the latest sink 3.508 ns after the clock pin (slow corner, the kit's maximum RC, no
derate), and only the ECO's sizing of four trunk cells brought it to 3.353 ns. The tree branched in twos from
the middle of the die through 9 to 11 levels, and its second level was one ``inv_12`` that drove 1.2 mm alone.
The stage (``flow/cts.tcl`` with ``flow/clock_trunk.tcl``) now lays a trunk of its own from the pin to taps
near the sinks, and the tree builder builds only below the taps and behind the clock gates. The specification's
clock section gives the structure and its derivation.

Latest path before
------------------

From run 013, on ``12_eco.odb`` of run 012 (the routed tree before any ECO), maximum RC, slow corner, no
derate; each line gives the cell, its master, its fanout and the span of its net, and the arrival at its
output::

  core_clk pin                                                     0.176
  clkbuf_0_core_clk            clkbuf_16   fanout 1,  682 um       0.604
  clkbuf_1_0_0_core_clk        inv_12      fanout 1, 1214 um       0.862   edge 0.442 ns
  clkbuf_2_0_0_core_clk        clkinv_16   fanout 2, 1096 um       1.184
  clkbuf_3_1_0_core_clk        clkinv_16   fanout 3,  743 um       1.497
  clkbuf_4_3_0_core_clk        clkinv_16   fanout 3, 1454 um       1.884
  clkbuf_5_11__f_core_clk      buf_12      fanout 3,  428 um       2.309
  clkbuf_leaf_30_core_clk      clkbuf_8    fanout 11, 250 um       2.835
  gen_lane[0]...u_cell_copy10  sdlclkp_2   fanout 2,   40 um       3.320
  two leaf inverters           inv_2, inv_1                        3.684
  gen_lane[0].u_lane.out_end$_DFFE_PP0P_/CLK                       3.684

Structures tried
----------------

Every trial started from a copy of a placed database in its own folder under ``build/trunk`` and ran the tree
stage as committed at that step. The first trials were read with the placement estimate; figures are from the
pin, at the slow corner, without derates. Placement A is the build's placement before the scan-enable and
test-mode trees were planned in the placement stage, placement B the one after (the current build).

===== ======================================================== ========== ================= =================
Trial Structure                                                Placement  Tree stage         Routed, no ECO
                                                                          (latest, skew)     (insertion, skew)
===== ======================================================== ========== ================= =================
1     Spine and one line a band, repeaters every 900 um, taps  A          4.05, 2.44 ns      not routed
      at the middle of their groups; the tree builder puts
      its own root buffer on every listed net
2     Taps drive the clock gates directly, registers behind a  A          3.09, 1.51 ns      not routed
      buffer, no root buffer from the tree builder
3     As 2, taps on the line, delay cells balance taps and     A          3.40, 0.25 ns      not routed
      branches towards a target that rose as the cells went in
4     Lines fed at the middle of their taps, each tap on the   A          3.26 ns before     not routed
      band below it                                                       the balance
5     Repeaters where a stage reaches 0.32 pF, taps in 350 um  A          2.82, 0.25 ns      2.985, 0.447 ns
      squares, balance aimed at a fixed target
6     As 5, large inverting taps, delay cells held below the   A          not read           3.252, 0.492 ns
      latest, the APB clock behind a root tap
7     As 6, each band's taps split into lines of at most       A          not read           2.988, 0.464 ns
      1.2 mm
8     As 7                                                     B          not read           3.331, 0.787 ns
9     As 8, each SRAM clock pin behind a buffer of its own,    B          not read           3.244, 0.390 ns
      SRAM drivers of size 4
10    As 9, upper clock nets at the layers' own spacing        B          3.08, 0.21 ns      3.221, 0.355 ns
      (chosen)
===== ======================================================== ========== ================= =================

The tree builder treats each listed net as a tree of its own and balances no net against another, so a gated
branch and a register branch below one tap, or a near tap and a far one, end up to 1.6 ns apart (2). The delay
cells close that gap. In 3 each round aimed at the latest branch as it stood, and cells that came out slower
than their nominal delay raised it round by round; the balance now aims at the latest branch at the start of
each level, with nominal delays at the upper end of what the cells take, so a line or a tap is never made the
latest. Feeding a line at its middle (4) took two stages more to the far taps than it saved on the near ones.
Planning the repeaters by load (5) instead of by distance gave the far taps fewer and lighter stages. 5 left
three faults: the APB clock's gated registers ended 0.75 ns after its free ones, since the tree builder no
longer balanced its gates either; a ``clkinv_8`` tap with 21 loads had a 0.567 ns edge once routed; and the
tree builder used ``clkinvlp`` cells, which the clock layer check does not follow. 6 mended all three. The
lines of 7 took the far taps off the near taps' stages. On placement B the SRAM clock pins, inside the
register trees, arrived up to 0.6 ns before the registers and the skew went over the limit (8); with a
buffer of their own they are branches that the balance sets (9).

Other settings were read at the tree stage on placement A before the balance, each on its own. With
repeaters every 900 um, taps in 200, 250, 300, 350 and 450 um squares gave a latest sink of 2.99, 2.98, 3.00,
2.91 and 3.08 ns, and with 250 um taps, repeaters every 700 or 1,200 um gave 3.05 and 3.01 ns. With stages planned by load and
``clkinv_8`` taps, 350 um taps gave 2.70 ns against 3.01 ns at 250 um, and a stage load of 0.26 or 0.40 pF gave
3.02 and 2.89 ns against 2.70 ns at 0.32 pF. Sizing the inverting taps by their own load cost 0.2 to 0.3 ns
there (2.93 to 2.99 ns at thresholds of 0.12 to 0.25 pF), and was kept at 0.2 pF for the routed edge of the
large taps. Taps at the middle of their groups, with the way from the line on the line's net, gave 3.08 ns
against 2.99 ns on the line.

Latest path after
-----------------

Placement B, ``9_route.odb`` of the chosen trunk, maximum RC, slow corner, no derate. The path runs through
two of the balance's delay cells; routing, not the trunk, made this branch the latest::

  core_clk pin                                                     0.109
  clock_trunk_root               buf_16      fanout 4,  676 um     0.436
  clock_trunk_spine_repeater_1   clkinv_16   fanout 4,  626 um     0.712
  clock_pad12976                 bufbuf_8    fanout 1              1.289
  clock_trunk_line5              clkinv_16   fanout 2, 1227 um     1.548
  clock_trunk_rib5_repeater_1    clkinv_16   fanout 5,  596 um     1.918
  clock_tap_2_6                  clkinv_8    fanout 9,  556 um     2.262
  clock_pad13409                 clkbuf_2    fanout 1              2.554
  gen_lane[0]...u_cell_copy71    sdlclkp_4   fanout 1              2.865
  three levels                   inv_4, clkinv_16, buf_8           3.329
  gen_lane[0].u_lane.u_mq.queue_entry[1]$_DFFE_PP_/CLK             3.330

``scripts/clock_tree.tcl`` on that database (``CHECK_STAGE=9_route FLOW_OUT=build/trunk/n4``)::

  clock tree: core_clk: 0.109 ns at the pin, from the driver outside it
  clock tree: core_clk: earliest 2.975 ns at gen_lane[2].u_lane.u_state.u_macro/clk1
  clock tree: core_clk: latest 3.330 ns at gen_lane[0].u_lane.u_mq.queue_entry[1]$_DFFE_PP_/CLK
  clock tree: core_clk: insertion 3.221 ns (limit 3.5), skew 0.355 ns (limit 0.6)
  clock tree: core_clk: derated insertion 3.602 ns, derated skew 0.890 ns (late against early, not judged)
  clock tree: apb_pclk: insertion 1.749 ns (limit 3.5), skew 0.187 ns (limit 0.6)
  clock tree: PASS

The ECO found nothing to size::

  flow: core_clk tree of 113 cells, latest sink 3.221 ns from the pin, 0.0 ns past the aim in all
  flow: 0 clock tree cells sized up

Figures
-------

The trunk's figures are from the folder ``build/trunk/n4`` (placement B), run stage by stage as the
Makefile runs them with the threads held to four; the main build's ``make`` from the same placement and
scripts gave the same clock figures. "Own reading" marks figures of a scratch script that reads every
register clock pin and every clock net pin with the routed parasitics, which is not a project check.

========================================================= ================== ================== ==================
Figure                                                    Run 012 (stock     Trunk, tree        Trunk, routed
                                                          tree, routed)      stage              (12_eco)
========================================================= ================== ================== ==================
Insertion, core_clk, slow, maximum RC, from the pin       3.508 ns           3.084 ns           3.221 ns
Skew, core_clk, same reading                              0.480 ns           0.211 ns           0.355 ns
Insertion and skew, apb_pclk                              1.305, 0.178 ns    1.649, 0.132 ns    1.749, 0.187 ns
SRAM capture hold, worst slack slow/typical/fast          0.328/0.595/0.712  not read           0.451/0.662/0.748
Clock pin slew, typical, sign-off                         138 ps             not read           126 ps
Clock pin slew, typical, own reading                      not read           134 ps             137 ps
Worst clock net slew, slow, own reading                   not read           0.429 ns           0.439 ns
Setup and hold WNS after the stage's repairs              not read           +1.34, +0.12 ns    +1.28, +0.12 ns
Sign-off setup WNS, func, slow                            +1.219 ns          not read           +1.359 ns
Sign-off hold WNS, func, fast                             +0.121 ns          not read           +0.108 ns
Sign-off mean core_clk arrival, skew, port skew           3.545, 0.523,      not read           3.240, 0.392,
                                                          0.253 ns                              0.181 ns
Clock cells sized by the ECO                              4                  not run            0
Clock cells, core and APB (delay cells among them)        1,496 (none)       2,158 (481)        2,158 (481)
========================================================= ================== ================== ==================

The routed setup and hold WNS come from the ECO's own reading on the flow's extraction. Sign-off's figures
come from ``signoff run`` with ``--only clocks,slack,electrical`` on a copy of the configuration that names
the trunk's DEF, which passed all three groups (``build/signoff/trunk``). Run 012's column is on that run's
own placement and the trunk's on placement B, so the two are not a like-for-like comparison; on placement A
the trunk of trial 7 read 2.988 ns and 0.464 ns routed. The trunk's own cells (root, spine,
junctions, repeaters, taps and their buffers) number 88; the delay cells take 5,036 um2.

Failed or unchecked
-------------------

- With twice the width and twice the spacing, the router joined neighbouring met3 tracks of many-pin tap and
  line nets by short single-width jogs, mostly covered by the double-width wire, in three of seven routed
  trials (trials 7 and 9), and the clock layer check failed on one net each time. At the layers' own spacing
  all four routes so far passed (trials 7, 8 and 10, and the main build); that is a small sample.
- The balance works on the placement estimate. Routing moves single branches by -0.12 to +0.25 ns against
  it (mean +0.12 ns on placement A), which is most of the routed skew and of the 0.13 ns between the tree
  stage and the routed insertion.
- The ECO walked the tree through the ``buf``, ``clkbuf``, ``inv``, ``clkinv`` and gate families only, so it
  did not count the sinks behind a ``bufbuf_8`` delay cell when it chose cells to size. It had nothing to
  size here; its walk now takes ``bufbuf`` cells too.
- SRAM capture hold was not read at the tree stage, since the check reads routed wires only.
- The chosen trunk was routed on placement B only; on placement A the routed trials end at 7.
