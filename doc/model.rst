Reference model
===============

The reference model in model/ maps payload words to amplitude words and back
exactly as the interface specification states, including the rule for a
single flagged group, and keeps the histogram and the saturating counters.
Its table builder makes the table sets that the tests load, and its
generator writes the test cases in tests/cases/. Rebuild them with
``python3 -m model.gen_cases tests/cases``; ``make model`` runs its tests and
checks that the committed cases are what the generator writes.

Table sets
----------

The table builder sorts the amplitude patterns of a format by energy, with
level energies 1, 9, 25 and 49, and gives the lowest-energy patterns to the
bottom classes in turn, as the sorted lookup tables of Yoshida et al., "FPGA
implementation of distribution matching and dematching" (section 2) do. Each
middle class takes the lowest-energy class patterns of one bottom width sum,
and the top takes the lowest-energy middle class patterns whose spans add up
to ``P - kt``. Patterns left over are invalid. Their inverse entries hold the
nearest valid pattern as substitute: for a bottom pattern the smallest sum of
level differences, for a middle or top pattern the fewest differing classes,
with ties going to the closer energy, width sum or span sum, then to the
lower pattern or top index.

=============  ===  ==  ==========  ===========================  =======  ======
set            P    kt  bottom      middle widths (spans)        entries  energy
=============  ===  ==  ==========  ===========================  =======  ======
ps64_p112      112  5   6 6 6       4 3 3 2 (28 27 27 26)        228      15.5
ps64_p64       64   5   3 3 3 2     3 2 3 4 (15 14 14 16)        64       4.8
ps64_wide      111  4   6 6 6 6     5 4 3 2 (29 28 27 26)        316      17.1
ps16_p63       63   7   3 3         2 2 2 2 (14 14 14 14)        32       4.7
ps16_p43       43   4   2 2 1 0     1 2 2 4 (9 10 9 10)          37       3.1
=============  ===  ==  ==========  ===========================  =======  ======

Energy is the mean per amplitude for random payload, against 21 for uniform
64-QAM and 5 for uniform 16-QAM amplitudes. ``ps64_p112_alt`` holds the same
classes as ``ps64_p112`` under other class numbers, with permuted indices and
other bases. ``ps64_wide`` places its tables from entry 904 upwards, so one
bottom table wraps past entry 1023. At P = 63 a PS-16QAM set must use all 16
amplitude patterns, because 15 patterns carry at most 62.5 bits per word, so
that set has no invalid bottom or middle pattern.

Single errors
-------------

Each set was run with every single amplitude error (any other level of the
format) on 600 random words. The most damaged payload bits per kind were:

==============================  =====  =========  ========  =========  ========  ========
kind                            bound  ps64_p112  ps64_p64  ps64_wide  ps16_p63  ps16_p43
==============================  =====  =========  ========  =========  ========  ========
same bottom class               8      6          3         6          3         2
invalid bottom pattern          48     24         18        none       none      13
invalid middle pattern          48     27         17        27         none      13
same middle class               48     10         5         11         4         5
other middle class, same span   48     12         16        none       11        11
other span (length error)       P      73         48        72         none      30
==============================  =====  =========  ========  =========  ========  ========

No error exceeded its bound. For a given set the bounded kinds cannot
exceed the largest span plus ``kt`` (33 bits for ``ps64_p112``), and a
bottom-class error with an unchanged middle class cannot exceed the largest
span. Errors of another span were 23% of all single errors in
``ps64_p112``. A set whose middle classes share one span, such as
``ps16_p63``, has no such error, so one amplitude error damages at most the
span plus ``kt``. Without the span rule for a single flagged group, 234 of
7,680 errors on 40 words of ``ps64_p112`` exceeded their bound.
