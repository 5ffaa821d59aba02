Bank, whole sign-off run with the final testbench
=================================================

The testbench gained a races run (twelve runs in all) after run 6, and
the bank's layout did not change. A whole run of ``tfu_bank`` with
``--record`` on the same layout ended ``SIGNOFF PASS tfu_bank`` with 27
checks passed in 8 minutes (excerpt in
``excerpts/014-tfu_bank-signoff-pass.txt``). The figures equal run 6's:
setup +50.8 ps at SS, hold +4.5 ps at FF, 34.8 mW, 1.875 quads per cycle and
a 9-cycle hit. Mutants caught 29 of 30 in the whole draw and 17 of 20 in the
control draw, where run 6 caught 26 and 17.
