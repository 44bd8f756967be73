002 Equivalence needs a flat synthesis
======================================

The first netlist kept each unit apart in the names (``set_keep_hierarchy -all -across`` and a flat
netlist with unit prefixes), so that cells could be counted by unit. The equivalence check of that
netlist against the RTL found no relation between the registers, both on the synthesized netlist and on
the stitched one, and ran out of its 900 s budget::

  diagnosis: 361 registers have no partner
  Verdict: INCONCLUSIVE (exit 2): budget-exhausted ... no relation between the registers was found

The register ladder of that build names registers across kept units with a slash
(``u_predictor/part_even[0][10]``), while the netlist and the reference name them with a dot
(``u_predictor.part_even[0][10]``). The hints then named no register of the netlist, and the bits that
synthesis had removed as unused (``part_even[0][0]``, ``lift_desc[0]``) were left without a partner.

The fix builds the netlist flat, whose ladder uses the netlist's names, and counts the units on a
second build (run 001). The RTL was the working copy of about 17:00, with ``rtl/column_fetch.sv`` added
to a copy of the file list in ``build/`` because the committed list lacked it then.

=========================================== ====================== ===========================
Netlist                                     Result                 Time
=========================================== ====================== ===========================
units kept apart, synthesized               INCONCLUSIVE (exit 2)  900 s budget spent
units kept apart, stitched                  INCONCLUSIVE (exit 2)  884 s budget spent
flat, synthesized                           EQUIVALENT (exit 0)    20 s
flat, stitched, at 4c7975c (``ci-equiv``)   EQUIVALENT (exit 0)    22 s
=========================================== ====================== ===========================
