.. ============================================================================
.. index.rst  Cagayan-LCE documents
.. ============================================================================

===========
Cagayan-LCE
===========

Cagayan-LCE is the long-convolution engine of an inference accelerator, built
as the flat ASAP7 block ``lce``. It is described by the documents below.

=============================  ===========================================================
Document                       Content
=============================  ===========================================================
Cagayan-LCE Specification      function, arithmetic, memories, clocking, floorplan and
                               targets
Cagayan-LCE Interface          ports, registers, protocols, concurrent requests and resets
Cagayan-LCE Integration Notes  outline, pins, supplies, clocks, resets, port budgets,
                               scan, power, host rules, hand-off views and the reference
                               model
Cagayan-LCE Design Review      faults found in the plan, their fixes and their tests
=============================  ===========================================================
