Release 1.3 changes
===================

Release 1.3 adds the AHB-Lite ERROR response (Rosehip-PROF specification,
section Release 1.3: ERROR response) as a metal-only ECO of release 1.2's
post-ECO top. The RTL and testbench of release 1.2 stay frozen, and the
change lives here:

======================= ===================================================================
File                    Contents
======================= ===================================================================
``rtl.patch``           The RTL change to ``rtl/rosehip_register_file.sv`` and
                        ``rtl/rosehip.sv``, for ``patch -p1``
``testbench.patch``     The testbench's release 1.3 runs and bus checks, for ``patch -p1``
``error_response.v``    The same change as a gate-level patch in the spare cells' types,
                        on the nets of release 1.2's post-ECO top
======================= ===================================================================

``make`` copies ``rtl/``, ``tb/`` and ``sim/`` to ``build/release_1_3/`` and
applies both patches there, so the repository's own files always rebuild
release 1.2. The patched RTL is synthesised again as the reference for
equivalence, and the gate-level patch is applied to the routed top by the
metal-only ECO script.
