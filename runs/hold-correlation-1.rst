=======================================================
hold-correlation-1: the hold target in ``make signoff``
=======================================================

The flow repairs hold to 11.1 ps at FF by its own timing. Sign-off must
keep 6 ps, so the target holds only while the flow reads no endpoint within
reach of the repair more than 5.1 ps better than sign-off does. That
difference was measured by hand twice: 5.05 ps on release 1.2 (run
``recovery-1``), which set the target, and 4.93 ps on the derivative (run
``hold-e3-1``). A new layout could move it, so ``make signoff`` now measures
it on both levels and fails where the target would leave less than 6 ps.

``make hold-correlation`` compares, endpoint by endpoint at FF in ``func``,
``shift`` and ``capture``, the flow's hold (``scripts/report_hold_paths.tcl``
on the final database) with sign-off's per-endpoint facts of a sign-off run
of the layout grade, and now takes the repair target from
``flow/hold_plan.tcl``. For the endpoints under 20 ps at sign-off it fails
where the target, less the most by which the flow reads one of them better
than sign-off, comes out under 6 ps. ``make signoff-hold-correlation`` runs
it against the run that ``make signoff`` made of that grade
(``vence_gmc_fast`` for the part, whose layout closes at 1.25 GHz, and
``vence_gmc_e3``), and both levels list it among their own checks.

Both levels, at commit ``6e86689``, on the build folder of run
``signoff-13`` (release 1.4's layouts)::

    make LEVEL=vence_gmc signoff-hold-correlation
    make LEVEL=vence_gmc_e3 signoff-hold-correlation

=============================  ==================  ==================  ==================
endpoints under 20 ps          func                shift               capture
=============================  ==================  ==================  ==================
part: endpoints, most          879, +3.23 ps       876, +3.23 ps       876, +3.23 ps
optimistic
part: left at sign-off         7.87 ps             7.87 ps             7.87 ps
derivative: endpoints, most    694, +4.93 ps       693, +4.43 ps       694, +4.43 ps
optimistic
derivative: left at sign-off   6.17 ps             6.67 ps             6.67 ps
=============================  ==================  ==================  ==================

Lines of the report::

    PASS  repair target 11.10 ps less 3.23 ps (at u_lane[3].u_bank_even.u_macro/wd_in[47], of 879 endpoints under 20 ps) leaves 7.87 ps at sign-off, against 6.00 ps
    PASS  repair target 11.10 ps less 4.93 ps (at u_ingress.skid_beat[18]$_DFF_P_/D, of 694 endpoints under 20 ps) leaves 6.17 ps at sign-off, against 6.00 ps

On the part's released layout the difference is 3.23 ps, less than the
5.05 ps of release 1.2 that set the target; over every endpoint it reaches
13.64 ps, at endpoints with over 100 ps of hold. The derivative repeats run
``hold-e3-1`` exactly. Its 6.17 ps in ``func`` is the smallest margin: a
later derivative layout whose flow reads an endpoint under 20 ps 0.18 ps
further from sign-off would fail the check, and the target would have to
rise.

Seen failing with the target lowered to 10.9 ps on the command line, on the
derivative::

    FAIL  repair target 10.90 ps less 4.93 ps (at u_ingress.skid_beat[18]$_DFF_P_/D, of 694 endpoints under 20 ps) leaves 5.97 ps at sign-off, against 6.00 ps
    make: *** [Makefile:409: signoff-hold-correlation] Error 2

The check reads sign-off's facts of a full run, so it runs only in
``make signoff`` and by hand after one, not in CI.
