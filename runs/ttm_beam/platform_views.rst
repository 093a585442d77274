.. ----------------------------------------------------------------
.. platform_views.rst  Standard cell views shared with sign-off
.. ----------------------------------------------------------------

========================================
Standard cell views shared with sign-off
========================================

The first placed DEF was written with the kit's own technology LEF.
The early sign-off run reads the open flow platform's copy of the kit
instead, and could not read the DEF at all::

    ERROR sdc  openroad exited with 1: [WARNING ODB-0167] error: cannot
    file VIA GENERATE rule in technology (viaTop1Array).

The two technology LEFs differ in the names of the TopVia1 and TopVia2
generate rules, the TopMetal1 pitch (3.28 and 2.28 um) and the TopMetal2
spacing table, and the Liberty files differ in footprints and revision.
The flow and synthesis now read the standard cells' LEF and Liberty
from the platform copy, which sign-off reads too, and the SRAMs' views
from the kit, where the platform has none for these two SRAMs.

The following table gives the early run on the same stand-in placement
before and after the change.

===============  ===================  =======================
Views            sdc, constrained,    Result
                 exceptions
===============  ===================  =======================
kit LEF          error                DEF refused
platform LEF     22, 19, 3 passed     SIGNOFF PARTIAL
===============  ===================  =======================

The run used a stand-in netlist before the partition's RTL was complete.
The top level reads the same LEF and so needs the same change.
