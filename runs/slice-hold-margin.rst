Slice hold at the fill pins
===========================

The slice was rebuilt at commit 9fbf996 (predictor trained on the child's
slot line, ``build/rev3``) and run through sign-off. Setup held, but hold
failed at the fill pin registers:

.. code-block:: text

   FAIL  slack  32 of 36
     hold/func/SS: -0.000199 ns, fill_data[100] to u_tags.pin_data[100]; 1 of 16337 endpoints
     hold/func/FF: -0.004303 ns, fill_data[52]  to u_tags.pin_data[52];  8 of 16337 endpoints

The flow had repaired hold with 5 ps of margin and ended at +2.8 ps, so
routing and extraction took up to 9 ps from these short input paths. Flat
timing across the hierarchy takes 4 to 6 ps more, so the slice now repairs
hold with 12 ps of margin. The run on that layout (``build/rev4``) gave +10.6
ps of hold and +26.9 ps of setup in the flow.

The same run's bench and mutants checks could not build, because the
rewritten prefetch run pushed the bench's single selection process past the
C++ compiler's limit of 32,767 lambdas in one function. Each run now has a
process of its own.
