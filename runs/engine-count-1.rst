======================================
engine-count-1: counts other than 3, 4
======================================

The specification accepts three and four engines. Until release 1.4 the top
refused only counts outside 1 to 4, with ``$error``, so two engines
elaborated and synthesized, though no run had ever simulated them. The top
now stops elaboration with ``$fatal`` for any other ``NUM_ENGINES`` and names
the count. The condition is false at three and four, so neither level's
elaboration changes.

``make engine-count`` elaborates the level's top in the simulator at 2, 3, 4
and 5 engines and runs the synthesis script at 2 and 5 with the parameter
set. It passes only if both tools stop at 2 and 5 with the message, synthesis
writes no netlist, and the simulator elaborates 3 and 4. Both levels, at
f3db264::

    PASS  simulator stops at 2 engines: NUM_ENGINES is 2, and the design takes 3 or 4 engines
    PASS  synthesis stops at 2 engines
    PASS  simulator stops at 5 engines: NUM_ENGINES is 5, and the design takes 3 or 4 engines
    PASS  synthesis stops at 5 engines
    PASS  simulator elaborates vence_gmc at 3 engines
    PASS  simulator elaborates vence_gmc at 4 engines

The synthesis log at 2 engines reads::

    ERROR: [SV-001] rtl/vence_gmc.sv:55: NUM_ENGINES is 2, and the design takes 3 or 4 engines (vence_gmc.g_engine_count)

With the old condition put back in a scratch edit (counts 1 to 4), the check
failed at two engines, where both tools went on and synthesis wrote a
netlist::

    FAIL  simulator at 2 engines: exit 0, message missing
    FAIL  synthesis at 2 engines: exit 0, message missing or netlist written

Both synthesized netlists are those of release 1.4 byte for byte (part
``f05c03560ee6325786b45c4c85a7578b``, derivative
``e7ebce334c0e86a1c3f39fadf8bc24f2``). The check runs in CI and in
``make signoff`` for both levels. Counts 1 and 2 are no longer accepted, so
the open point that they were accepted but never simulated is closed.
