Runs
====

One row for each run that decided something. Figures are those of the
run's own reports; the record beside each row gives the cause and the fix.

=====================  =========  ==============  ========  =========  ==========  ========  =========  ==================
run                    commit     stage reached   WNS (ns)  TNS (ns)   hold (ns)   overflow  DRC count  area (mm2)
=====================  =========  ==============  ========  =========  ==========  ========  =========  ==================
first_synthesis (1)    8329dc0    synthesis       -1.89     -738.9     not run     not run   not run    3.940 with macros
first_synthesis (2)    8329dc0    synthesis       -2.02     -1156.5    not run     not run   not run    4.012 with macros
first_synthesis (3)    8329dc0    synthesis       -1.83     -936.5     not run     not run   not run    4.130 with macros
synthesis_sized        70cc4e6    synthesis       -1.85     -568.6     not run     not run   not run    3.636 with macros
=====================  =========  ==============  ========  =========  ==========  ========  =========  ==================
