============
Run records
============

Each run below decided something, and each has a record in this folder.
Slack is at the slow corner (SS, 0.63 V, 100 C) for setup and as stated for hold, in ps.
A dash means that the stage did not produce the figure.

===  ==========  ==============  ========  ===  =============  =========  ========  ========  ========================
Run  RTL commit  Stage reached   WNS       TNS  Worst hold     Overflow   DRC       Area um2  Record
===  ==========  ==============  ========  ===  =============  =========  ========  ========  ========================
r01  9f55ff5     synthesis       --        --   --             --         --        8,908     r01_synthesis.rst
r02  9f55ff5     placement       0         0    +26.7 (SS)     0 (trial)  --        9,577     r02_placement.rst
r03  9f55ff5     detailed route  0         0    +4.9 (SS, FF)  0          0 router  9,930     r03_clock_tree_route.rst
r04  9f55ff5     sign-off        0 (func)  0    -106 (SS)      0          0         9,832     r04_first_signoff.rst
===  ==========  ==============  ========  ===  =============  =========  ========  ========  ========================

Areas count the standard cells and the 13 macros (3,277 um2).
The picture ``msp_placed.png`` is the placed database of r02 and ``msp_routed.png`` the routed database of r03, both made by ``scripts/layout_picture.py``.
The slack of r03 is at global-route parasitics; r04 is the sign-off command's extracted timing of the same routed database, whose functional setup is met and whose worst hold is on six scan inputs.
