ECO patches
===========

This folder holds the patches that a revision applies to a copy of the RTL
or the testbenches before it is built. The output-bus revision
(``rmc_top_eco``) changes the layout only, so it has none: its scripts are
in ``flow/rmc_top_eco/`` and ``make eco-revision`` builds it
(``eco.mk``).
