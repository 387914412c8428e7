ECO patches of layout L27
=========================

These are the RTL and testbench patches of ECO 1 and ECO 2 as they were
written against the base of commit 8c987d3, from which layout L27 was built.
They apply to that commit's tree only. The build and CI take the revisions
from eco/eco1/ and eco/eco2/, which follow the current base.
