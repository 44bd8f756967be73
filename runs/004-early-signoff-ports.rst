004 Port delays for every mode
==============================

Sign-off's early run (``signoff run ... --early build/flow/6_place.def``) on the first placement, with a
local configuration that includes the locked limits and names the two modes, failed the ``sdc`` and
``constrained`` checks::

  FAIL  sdc  19 of 23 items passed
    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 4 more: no [[timing.port]] gives input_ns
    fail input_delay/shift: apb_paddr[10], ... no [[timing.port]] gives input_ns
  FAIL  constrained  17 of 19 items passed
    fail input_delay/shift: 51 inputs have no set_input_delay
    fail output_delay/shift: 71 outputs have no set_output_delay

The limits give port budgets for the functional mode only, and none for the scan ports. Sign-off wants a
delay on every port in every mode, and a limit behind every delay. The specification sets no budget for
the test ports.

The constraints now give the scan ports, in both modes, and every stream and APB port in shift, 40% of
their clock's period (5.333 ns on the core clock in the functional mode, 16 ns in shift and on the APB
clock), the APB interface's share. The interface budgets of the limits stay in the functional mode alone.
The local configuration adds two port entries that the project's sign-off configuration needs as well:

.. code-block:: toml

   [[timing.port]]
   name = "scan_*"
   modes = ["func"]
   input_pct = [0.0, 40.0]
   output_pct = [0.0, 40.0]

   [[timing.port]]
   name = "*"
   modes = ["shift"]
   input_pct = [0.0, 40.0]
   output_pct = [0.0, 40.0]

=============== =========================== ===========================
Check           Before                      After (on 5_stitch.def)
=============== =========================== ===========================
lock            PASS                        PASS
exceptions      PASS                        PASS
constrained     FAIL (shift, 2 items)       PASS, 19 of 19
sdc             FAIL (func, shift, 4 items) PASS, 23 of 23
placement       PASS (taps)                 PASS (taps)
verdict         SIGNOFF FAIL                SIGNOFF PARTIAL
=============== =========================== ===========================

Unchecked: the 40% share is the constraints' own choice until the specification states the test ports'
budgets, and the project's sign-off configuration does not yet hold the two entries above.
