Gate-level stuck-bit BIST
=========================

The bench's ``bist`` run ends with BIST runs under stuck bits from the
testbench's macro models (+macro_fault, +macro_sweep): BIST run 6 must report
C2 (22) first, run 7 E1b (7), and runs 9 to 32 each macro in turn. In the
``make signoff`` run of 252ada2 (runs/009) this item failed in the sign-off's
gate-level simulation on both netlists, while it passed on the RTL. Two
faults of the stuck-bit model were behind it, both in the testbench. The
design and BIST were not at fault.

Case tables without a number
----------------------------

The smallest case is the synthesized netlist, one stuck bit in C0 in the
first BIST run, which must then fail, rerun with the compiled bench of that
sign-off run::

    bench +test=bist +macro_fault=20.37.1.1.1.1 +macro_report ...
    MACRO -1 u_C0 bist writes 40960 reads 40960 addresses written 256 read 256
    MACRO 4 E0a bist writes 40960 reads 40960 addresses written 256 read 256

The first BIST run passed. The model takes its macro number from its own
instance path, from the name before ``u_macro``. The routed and synthesized
netlists name the case table ``\C0.u_macro``, which the project's netlist
BIST reads as written, but the sign-off's flattened netlist (its
``gatesim/*/flat.sv``) puts ``u_`` before every macro instance:
``\u_C0.u_macro``, ``\u_u_slice_store.P1.u_macro``. For the 20 dual-port
macros the wrapper is the second part of the name and reads as before. The
case tables stand at the top, so their wrapper read ``u_C0``, the number
was -1 and no stuck bit was armed. Every case table still took all of
BIST's accesses, so the project's single-port model was bound and
``tb/macro_fault.sv`` was compiled. The models list in the sign-off
configuration, which names that file under the dual-port macro only, was
not the cause.

The model now drops a leading ``u_`` from the wrapper name. No wrapper name
starts with it.

Enable raised at power-on
-------------------------

With the case tables numbered, the synthesized netlist passed from every
start, but the final netlist still failed from the random starts: at seed 1
BIST passed in the sweep runs of C1 and C3, and at seeds 2 and 3 about half
of the macros reported their stuck bits one BIST run early, in a run that
must pass. A copy of the model that printed every rise of its BIST enable
showed the cause (final netlist, seed 1)::

    DIAG MACRO 21 C1 run 1 at 0
    DIAG MACRO 23 C3 run 1 at 0
    MACRO 21 C1 runs 33 bist writes 40960 reads 40960 ...

The gate-level runs evaluate each register with an asynchronous reset once
at power-on, before the bench's reset has reached it. From a random start a wrapper's enable
register can load a 1 there and be cleared by reset a moment later, and the
model counted that as a BIST run. At seeds 2 and 3, 11 of the 24 macros
counted 33 runs; from all ones none did. The early stuck bits also stood
during the block streamed after run 5, which gave the one wrong vertex at
seed 3.

The model now counts a rise of the enable only once a clock edge has seen
the enable low.

Results
-------

``signoff run --only gatesim -j 4`` on a copy of the configuration that
names the synthesized netlist and the ECO's final DEF of the 252ada2 run
(the flattened synthesized netlist is identical to that run's). Errors of
the ``bist`` item at each start:

=============================  ==============  ==============  ==============
netlist, start                 252ada2         number fix      both fixes
=============================  ==============  ==============  ==============
synthesized, seeds 1, 2, 3     9, 9, 9         0, 0, 0         0, 0, 0
synthesized, all ones          9               0               0
final, seeds 1, 2, 3           9, 28, 27       4, 24, 22       0, 0, 0
final, all ones                9               0               0
gatesim items passed           22 of 24        23 of 24        24 of 24
=============================  ==============  ==============  ==============

The run with both fixes took 1,769 s::

    pass synth/test=bist,macro_fault=22.200.37...: passes from seed1, seed2, seed3, ones
    pass final/test=bist,macro_fault=22.200.37...: passes from seed1, seed2, seed3, ones

Its two pending rows were then reported as having nothing under them, and
were removed. The same check run again without them (1,742 s)::

    PASS  gatesim      24 of 24 items passed, 1742 s

A stuck bit in each case table in the first BIST run
(+macro_fault=20.37.1.1.1.1 to 23.37.1.1.1.1) now fails that run on both
netlists with the right macro::

    ERROR core cycle 2813: BIST fails, first failing macro 20

The RTL bench (``--only bench``) passed 16 of 16 items. The project's
netlist BIST (``make mbist-netlist``), which runs the same model under the
other simulator, still fails on the synthesized netlist with a stuck bit in
C0 and passes on the final netlist without one::

    FAIL  BIST fails, first failing macro 20 (C0)
    BIST_STATUS 0x00000001: done 1, fail 0, first failing macro 0, 2637 core cycles

Not run: ``make synth`` and the layout were not rebuilt, and the whole
sign-off was not run again, so the README's figures still name the run of
252ada2.
