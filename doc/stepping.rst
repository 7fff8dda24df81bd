Steppings rev A1 and rev B1
===========================

Rev A1 (``ife_a1``) and rev B1 (``ife_b1``) are the metal-only steppings of
release 1.2 (commit de007d0). Each was made from the routed database of rev A
or rev B of release 1.1 by changing metal and via layers alone, with spare
cells taking the new logic, so its base layers, outline, pins and pin order are
those of its revision. Rev B1 keeps the hold uncertainty and transition limit
of rev B.

Their function is that of release 1.1 with the ``LINE_ERROR`` status bit
(``IRQ_STATUS[2]`` and ``IRQ_ENABLE[2]``), which the interface description,
section Line errors, gives. The RTL of the block now holds that bit itself,
and rev A and rev B are laid out from it, so the steppings are not built any
more. Unlike rev A and rev B as built now, the steppings lower
``s_axis_tready`` every second cycle while the engine waits for a frame's last
beat after an idle cycle, so a beat offered in such a cycle waits one cycle.

To tell a stepping or a later rev A or rev B from release 1.1's rev A or rev
B, write 1 to ``IRQ_ENABLE[2]``, read it back and restore the register.
Release 1.1's rev A and rev B return 0 in bit 2. A driver written for them
runs unchanged on a level with bit 2 if it masks ``IRQ_STATUS`` with 0x3
wherever it compares the whole word. A driver that writes all ones to
``IRQ_ENABLE`` also enables ``irq`` on line errors.

Patch flow
----------

The patches of the RTL, model and bench (``eco/line_error``), the patch flow
(``eco/stepping``, ``eco/stepping.mk``, ``eco/patch.mk``,
``eco/route_patch.mk`` and the scripts they call), the steppings' design
descriptions (``designs/``) and sign-off configurations
(``signoff/ife_a1*.toml``, ``signoff/ife_b1*.toml``) stay in the tree outside
the build and CI. They run at commit 5ea0166, where the patches apply to the
RTL and the make file includes them: ``make stepping-a1 stepping-b1`` there
rebuilds both steppings from release 1.1's rev A and rev B.

Scan
----

The stepping's five flops took spare flops with spare ``sg13g2_mux2_1``
selected by ``scan_en`` and joined chain 3, the one chain that changes clock.

=========  ==========================  ==================  ==================
Chain      Rev A and rev B, 1.1        Rev A1              Rev B1
=========  ==========================  ==================  ==================
0 to 2     1,670                       1,670               1,670
3          1,670                       1,675               1,675
4, 5       1,670                       1,670               1,670
6, 7       1,669                       1,669               1,669
=========  ==========================  ==================  ==================
