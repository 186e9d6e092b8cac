.. ===========================================================================
.. mutants-1.rst : mutant survivors of the bench and their analysis
.. ===========================================================================

Mutant survivors
================

The mutant draw of the sign-off command was run on the bench three times
(``make mutants`` at commit d84acc9, the CI run at 0de920c, and the whole
sign-off run signoff-2 on the routed layout). All three passed the bars. The
first two caught 27 of 30 mutants over all modules (90%) and 19 of 20 in
control logic (95%). Their fourth survivor, mutant 31 below, is caught by the
bench since its crossing sweeps were extended, and signoff-2 caught 28 of 30
(93%) and 19 of 20 (95%).

======== =================================================== ===========================
Mutant   Change                                              Outcome
======== =================================================== ===========================
31       ``watch_count == 2'd3`` inverted in ``u_cfg_cdc``   caught since the bench's
                                                             crossing sweeps compare
                                                             each report with the
                                                             configuration
7        ``u_cfg_cdc.tag`` never reset                       survives
28       the capture term inverted in the clear of           survives
         ``u_cfg_cdc.armed``
99       ``ncoh_write`` stuck at 1 in the enable of          survives
         ``u_seg_sched.u_port_gate``
======== =================================================== ===========================

The three survivors were read against the RTL. No input sequence at the
ports tells any of them apart from the design, so no better test exists:

- Mutant 7. The tag register is loaded at the capture of every search, before
  the first report beat can use it, so its reset value never reaches a port.
- Mutant 28. With the mutant, ``armed`` falls one cycle after the capture
  instead of at it. A second capture needs ``watching`` and ``run`` low, and
  the request stays high through the watch window and the search, so the
  extra cycle of ``armed`` is never used. The other difference, a high request
  while a search runs, cannot arise because the register file refuses START
  while the synchronized ``run`` is high.
- Mutant 99. The mutant raises the enable of the spectrum memory's port
  registers in idle cycles. Those cycles then issue reads at the scan address,
  whose data only reloads a capture register that is reloaded again before
  each real use. It costs power and changes no output.

The design was not changed for any of them. The command's own analysis left
them undecided within its time limit, so they stay listed as survivors.
