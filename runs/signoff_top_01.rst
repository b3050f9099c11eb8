==================================================
Run signoff_top_01: first sign-off of the routed top
==================================================

The whole sign-off ran on the layout of run top_route_02 with four jobs and
was stopped after 50 minutes, in the DRC check, which had finished 51 of its
314 windows. The checks that had reported are listed below.

============ ======== =================================================
Check        Verdict  Note
============ ======== =================================================
lock         pass
size         pass
design       pass
structure    fail     ``axil_bresp[0]`` and ``axil_rresp[0]`` constant
placement    pass
grid         pass
constrained  pass
clocks       pass
sdc          pass
gatesim      pass     24 of 24, from three random starts and all ones
routing      pass
============ ======== =================================================

The two constant outputs are the low bits of the AXI4-Lite responses, which
are OKAY or SLVERR alone, and stand under ``[[allow]]`` since. The static
drop had been computed and read 2.41% on VDD and 3.99% on VSS, which run
top_route_07 took up. The other checks had not reported, and DRC of the top
at this rate needs about three hours on four jobs.
