.. ----------------------------------------------------------------------
.. runs.rst
.. Table of flow runs
.. ----------------------------------------------------------------------

==================
Lantana-EQ runs
==================

1. Runs
=======

Each run below is recorded with the commit of its inputs. Slack is at SS
with 5% OCV and the specification's uncertainty, before the clock tree
(ideal clocks), with parasitics estimated from placement. Hold is with ideal
clocks and means little before the tree. Area is standard-cell area without
macros. Runs that decided something have a record of their own.

.. table:: Runs

   ====  ===========  ==========  =============  ========  =========  =======  ========  =====  ===========  ======
   Run   Commit       Level       Stage reached  WNS (ps)  TNS (ps)   Hold     Overflow  DRC    Area (um2)   Record
   ====  ===========  ==========  =============  ========  =========  =======  ========  =====  ===========  ======
   1     uncommitted  eq_lane     synthesis      n/a       n/a        n/a      n/a       n/a    4,176.7      r001
   2     c1d5d59      eq_lane     detail place   +5.8      0.0        +2.6     n/a       n/a    4,030.0      r002
   3     c1d5d59      lantana_eq  detail place   +5.1      0.0        +20.6    n/a       n/a    4,223.8      r002
   ====  ===========  ==========  =============  ========  =========  =======  ========  =====  ===========  ======

Run 1 is the first synthesis of the full lane at FFE_TAPS 5, made on the RTL
that commit 26695d1 then landed with FFE_TAPS 4. No run has reached global or detailed routing
yet, so overflow and DRC counts are not available.
