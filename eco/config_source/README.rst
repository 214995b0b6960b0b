.. ============================================================================
.. README.rst -- configuration source filter, the change of release 1.1
.. ============================================================================

=============================
Configuration Source Filter
=============================

Release 1.0 runs a configuration packet from any tunnel. Release 1.1 accepts
configuration only from the tunnel in register 7 (``CONFIG_SOURCE``, on tunnel 0
after reset) and counts the packets it refuses in register 8
(``CONFIG_REFUSED``). A refused packet is forwarded and counted as data. The
interface datasheet (Sections 4.1, 6.4, 6.6, 7 and 9) states the rules, and the
specification (Sections 3.2, 3.3, 3.9 and 11.1) the implementation.

The change is made after hand-off, so rtl/, tb/ and the flow up to the routed
release database stay those of release 1.0. The files here are applied to a
copy.

=======================  ====================================================
File                     Contents
=======================  ====================================================
``rtl.patch``            Register copy and refusal bit in stream in, refusal
                         in the label scanner, registers 7 and 8
``model.patch``          Registers 7 and 8 and the refusal in the reference
                         model
``testbench.patch``      Checks of the filter in the existing twelve runs
``design.py``            Design description of the patched copy
=======================  ====================================================

``make eco-copy`` writes the patched copy to ``build/eco/config_source/`` with
its design description, ``make eco-synth`` synthesizes it with the release's
script, and ``make eco-bench`` runs the workload test on it. The sign-off
configuration ``signoff/readfield_oam_config_source.toml`` runs the bench,
coverage and mutants on the copy, and takes its synthesized netlist as the
reference of equivalence.

The layout change is ``flow/eco_config_source.tcl`` (``make eco-layout``). It
opens the routed release database, adds the gates of the new function at the
nets whose function changes, places them beside their loads with every release
cell locked, stitches the new flops into the chains next to them, routes the
changed nets and repairs the new logic. Its stages are saved as
``build/flow/config_source_1_patch`` to ``config_source_3_final``.
