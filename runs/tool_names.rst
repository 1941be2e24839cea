..  --------------------------------------------------------------------
..  tool_names.rst: tool names kept inside tools/
..  --------------------------------------------------------------------

==========================
Tool names inside tools/
==========================

1 Cause
=======

The Makefile's equivalence target and its build folder carried the name of
the equivalence tool, and so did the README's command table, one line of
runs/equivalence_placed.rst and one row of doc/design_review.rst. Tool
names, commands, options and messages belong in tools/ only, so that the
rest of the project reads the same whichever tools run the steps.

2 Fix
=====

The target is now ``make equivalence`` and its folder ``build/equivalence``
(commit 16d1a62). The tool's job file, scripts and calls stay in tools/,
and the tool notes in tools/README.rst give the old target's name where
they record a run made under it.

3 Result
========

A search of every tracked file outside tools/ for the four tool names was
run before and after:

.. code-block:: text

   git grep -n -i -E "gatesyn|laypnr|poppy|eqcheck" -- ':!tools'

======================================= ============ ============
Figure                                  3f44655      16d1a62
======================================= ============ ============
files outside tools/ naming a tool      4            0
``make equivalence`` from the new name  n/a          passed, 21 s
CI step list                            eqcheck      equivalence
======================================= ============ ============

The search covers file contents, not commit messages of earlier commits.
