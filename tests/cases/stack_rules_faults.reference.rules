Extraction Rules for OpenRCX

DIAGMODEL ON

LayerCount 3
DensityRate 1  0

DensityModel 0
Metal 1 RESOVER
WIDTH Table 1 entries:  0.018

Metal 1 RESOVER 0
DIST count 2 width 0.018
0.018 0 0 0.0312
0.144 0 0 0.0312
END DIST

Metal 1 OVER
WIDTH Table 1 entries:  0.018

Metal 1 OVER 0
DIST count 2 width 0.018
0.018 9.5e-05 1.5e-05 0.0156
0.144 0 0.00011 0.0156
END DIST

Metal 1 UNDER
WIDTH Table 1 entries:  0.018

Metal 1 UNDER 2
DIST count 2 width 0.018
0.018 8.8e-05 3.3e-05 0.0156
0.144 0 0.000121 0.0156
END DIST

Metal 1 UNDER 3
DIST count 2 width 0.018
0.018 9.2e-05 1.8e-05 0.0156
0.144 0 0.00011 0.0156
END DIST

Metal 1 DIAGUNDER
WIDTH Table 1 entries:  0.018

Metal 1 DIAGUNDER 2
DIST count 2 width 0.018
0.018 0 2.2e-05 0.0156
0.144 0 2.2e-05 0.0156
END DIST

Metal 1 DIAGUNDER 3
DIST count 2 width 0.018
0.018 0 0 0.0156
0.144 0 0 0.0156
END DIST

Metal 2 RESOVER
WIDTH Table 1 entries:  0.018

Metal 2 RESOVER 0
DIST count 2 width 0.018
0.018 0 0 0.0312
0.144 0 0 0.0312
END DIST

Metal 2 RESOVER 1
DIST count 2 width 0.018
0.018 0 0 0.0312
0.144 0 0 0.0312
END DIST

Metal 2 OVER
WIDTH Table 1 entries:  0.018

Metal 2 OVER 0
DIST count 2 width 0.018
0.018 9.6e-05 8.8e-06 0.0156
0.144 0 0.0001048 0.0156
END DIST

Metal 2 OVER 1
DIST count 2 width 0.018
0.018 8.1e-05 4.9e-05 0.0156
0.144 0 0.00013 0.0156
END DIST

Metal 2 UNDER
WIDTH Table 1 entries:  0.018

Metal 2 UNDER 3
DIST count 2 width 0.018
0.018 8e-05 7.1e-05 0.0156
0.144 0 0.000151 0.0156
END DIST

Metal 2 DIAGUNDER
WIDTH Table 1 entries:  0.018

Metal 2 DIAGUNDER 3
DIST count 2 width 0.018
0.018 0 2e-05 0.0156
0.144 0 2e-05 0.0156
END DIST

Metal 2 OVERUNDER
WIDTH Table 1 entries:  0.018

Metal 2 OVER 1 UNDER 3
DIST count 2 width 0.018
0.018 8.1e-05 3.3e-05 0.0156
0.144 0 0.000114 0.0156
END DIST

Metal 3 RESOVER
WIDTH Table 1 entries:  0.018

Metal 3 RESOVER 0
DIST count 2 width 0.018
0.018 0 0 0.0312
0.144 0 0 0.0312
END DIST

Metal 3 RESOVER 1
DIST count 2 width 0.018
0.018 0 0 0.0312
0.144 0 0 0.0312
END DIST

Metal 3 RESOVER 2
DIST count 2 width 0.018
0.018 0 0 0.0312
0.144 0 0 0.0312
END DIST

Metal 3 OVER
WIDTH Table 1 entries:  0.018

Metal 3 OVER 0
DIST count 2 width 0.018
0.018 9.7e-05 1.1e-05 0.0156
0.144 0 0.000108 0.0156
END DIST

Metal 3 OVER 1
DIST count 2 width 0.018
0.018 9.7e-05 2.1e-05 0.0156
0.144 0 0.000118 0.0156
END DIST

Metal 3 OVER 2
DIST count 2 width 0.018
0.018 9.7e-05 3.1e-05 0.0156
0.144 0 0.000128 0.0156
END DIST

Metal 3 UNDER
WIDTH Table 0 entries: 

Metal 3 DIAGUNDER
WIDTH Table 0 entries: 
END DensityModel 0
