==========
RTL freeze
==========

The RTL is frozen at commit ``ab555d4``, the last commit that changed
``rtl/``. Later changes to ``rtl/`` need a reason from a report, a design
review finding or a failing test, given in their commit message and in this
file.

1 State at the freeze
=====================

The figures below are from the clean-clone run of ``.ci/run`` at commit
``fc7139d`` (ci_fc7139d, 32 minutes), whose RTL equals that of ``ab555d4``.
Coverage is part of ``make ci`` from that commit on.

=====================  ==================  ==================  ===========
Level                  Lines               Branches            Limit
=====================  ==================  ==================  ===========
``dfc_core``           99.6%               99.0%               90%
``dfc_tile``           100%                98.9%               90%
=====================  ==================  ==================  ===========

Mutants killed in the same run: top 30 of 30 and 18 of 20 control mutants,
tile 28 of 30 and 19 of 20 (limits 26 of 30 and 14 of 20). The survivors and
their reasons are listed in the verification plan (Polegate-DFC Verification,
section 4.1).

2 Runs after the freeze that called for no RTL change
=====================================================

* core_cts_4: the enables of the two push output gates missed setup by up to
  120 ps after the tree. This was met in the layout with skewed clocks for
  those two gates (specification, section 9.1), not in the RTL.
