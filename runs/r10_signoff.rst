Sign-off pass
=============

Run r10 repeats the whole sign-off run on the layout of r09 (RTL of commit c22b076),
on commit 93fc6a0, with the bench case that catches r09's surviving mutant and the
static drop fed at the chip's strap crossings. It took about 49 minutes, most of them in DRC
with the extra rules.

.. code-block:: text

   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 2925 s
   PASS  record       17 of 17 items passed
   SIGNOFF PASS manadora_cep: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures lie within 2 % of r09's, which the record check compares.
