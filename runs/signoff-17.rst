signoff-17: drc with the M1 rules on release 1.4
================================================

``signoff run signoff/minicoy_ice.toml --only drc -j 8 --out
build/signoff/minicoy_ice.drc17`` ran at commit ee780c6, whose own metal
rules deck measures M1.S.2 to M1.S.5 as well, on final-10's GDS and
database (release 1.4, pass 10). It took 1,156 s and 4.9 GB::

   FAIL  drc          4 of 7 items passed, 1151 s
           fail own/metal/M1.S.2: 21238 of 'M1.S.2 : 25 nm from an edge of 36 nm or less to an edge over 36 nm' at (126.17, 147.47) in minicoy_ice, (126.17, 149.00) in minicoy_ice, (188.07, 126.17) in minicoy_ice and 21235 more
           fail own/metal/M1.S.4: 13226 of 'M1.S.4 : 31 nm between two edges under 24 nm' at (125.95, 9.76) in minicoy_ice, (125.96, 20.02) in minicoy_ice, (125.95, 89.60) in minicoy_ice and 13223 more
           fail own/metal/M1.S.5: 6116 of 'M1.S.5 : 31 nm from an edge under 24 nm to one of 24 to 36 nm' at (229.11, 174.89) in minicoy_ice, (219.50, 175.03) in minicoy_ice, (222.20, 175.43) in minicoy_ice and 6113 more
           note: the deck ran on 110 of the die's 546 windows; --seed draws others
           note: 49220 markers lie in 15 rules that stock blocks break too, and are not judged
   SIGNOFF FAIL minicoy_ice (not signed off): 0 passed; failed: drc; not run: ...

The counts equal those of probe-03. The deck's other thirteen rules, the
GDS against the database and the kit's deck on its windows passed, as in
signoff-15. The run reads only the drc group, so it is no sign-off; it
shows that sign-off as configured now fails on release 1.4.
