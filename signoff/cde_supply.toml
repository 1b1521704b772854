# Supply connection of the top level for the sign-off's drop analysis, written by
# scripts/ir_drop.tcl (make ir-drop) from the M9 pins of the routed layout
[power]
sources.VDD = [["M9", 132.044, 6.250], ["M9", 132.044, 18.750], ["M9", 132.044, 31.250], ["M9", 132.044, 43.750], ["M9", 132.044, 56.250], ["M9", 132.044, 68.750], ["M9", 132.044, 81.250], ["M9", 132.044, 93.750], ["M9", 132.044, 106.250], ["M9", 132.044, 118.750], ["M9", 132.044, 131.250], ["M9", 132.044, 143.750], ["M9", 132.044, 156.250], ["M9", 132.044, 168.750], ["M9", 120.650, 6.250], ["M9", 120.650, 18.750], ["M9", 120.650, 31.250], ["M9", 120.650, 43.750], ["M9", 120.650, 56.250], ["M9", 120.650, 68.750], ["M9", 120.650, 81.250], ["M9", 120.650, 93.750], ["M9", 120.650, 106.250], ["M9", 120.650, 118.750], ["M9", 120.650, 131.250], ["M9", 120.650, 143.750], ["M9", 120.650, 156.250], ["M9", 120.650, 168.750], ["M9", 109.256, 6.250], ["M9", 109.256, 18.750], ["M9", 109.256, 31.250], ["M9", 109.256, 43.750], ["M9", 109.256, 56.250], ["M9", 109.256, 68.750], ["M9", 109.256, 81.250], ["M9", 109.256, 93.750], ["M9", 109.256, 106.250], ["M9", 109.256, 118.750], ["M9", 109.256, 131.250], ["M9", 109.256, 143.750], ["M9", 109.256, 156.250], ["M9", 109.256, 168.750], ["M9", 97.862, 6.250], ["M9", 97.862, 18.750], ["M9", 97.862, 31.250], ["M9", 97.862, 43.750], ["M9", 97.862, 56.250], ["M9", 97.862, 68.750], ["M9", 97.862, 81.250], ["M9", 97.862, 93.750], ["M9", 97.862, 106.250], ["M9", 97.862, 118.750], ["M9", 97.862, 131.250], ["M9", 97.862, 143.750], ["M9", 97.862, 156.250], ["M9", 97.862, 168.750], ["M9", 86.468, 6.250], ["M9", 86.468, 18.750], ["M9", 86.468, 31.250], ["M9", 86.468, 43.750], ["M9", 86.468, 56.250], ["M9", 86.468, 68.750], ["M9", 86.468, 81.250], ["M9", 86.468, 93.750], ["M9", 86.468, 106.250], ["M9", 86.468, 118.750], ["M9", 86.468, 131.250], ["M9", 86.468, 143.750], ["M9", 86.468, 156.250], ["M9", 86.468, 168.750], ["M9", 75.074, 6.250], ["M9", 75.074, 18.750], ["M9", 75.074, 31.250], ["M9", 75.074, 43.750], ["M9", 75.074, 56.250], ["M9", 75.074, 68.750], ["M9", 75.074, 81.250], ["M9", 75.074, 93.750], ["M9", 75.074, 106.250], ["M9", 75.074, 118.750], ["M9", 75.074, 131.250], ["M9", 75.074, 143.750], ["M9", 75.074, 156.250], ["M9", 75.074, 168.750], ["M9", 63.680, 6.250], ["M9", 63.680, 18.750], ["M9", 63.680, 31.250], ["M9", 63.680, 43.750], ["M9", 63.680, 56.250], ["M9", 63.680, 68.750], ["M9", 63.680, 81.250], ["M9", 63.680, 93.750], ["M9", 63.680, 106.250], ["M9", 63.680, 118.750], ["M9", 63.680, 131.250], ["M9", 63.680, 143.750], ["M9", 63.680, 156.250], ["M9", 63.680, 168.750], ["M9", 52.286, 6.250], ["M9", 52.286, 18.750], ["M9", 52.286, 31.250], ["M9", 52.286, 43.750], ["M9", 52.286, 56.250], ["M9", 52.286, 68.750], ["M9", 52.286, 81.250], ["M9", 52.286, 93.750], ["M9", 52.286, 106.250], ["M9", 52.286, 118.750], ["M9", 52.286, 131.250], ["M9", 52.286, 143.750], ["M9", 52.286, 156.250], ["M9", 52.286, 168.750], ["M9", 40.892, 6.250], ["M9", 40.892, 18.750], ["M9", 40.892, 31.250], ["M9", 40.892, 43.750], ["M9", 40.892, 56.250], ["M9", 40.892, 68.750], ["M9", 40.892, 81.250], ["M9", 40.892, 93.750], ["M9", 40.892, 106.250], ["M9", 40.892, 118.750], ["M9", 40.892, 131.250], ["M9", 40.892, 143.750], ["M9", 40.892, 156.250], ["M9", 40.892, 168.750], ["M9", 29.498, 6.250], ["M9", 29.498, 18.750], ["M9", 29.498, 31.250], ["M9", 29.498, 43.750], ["M9", 29.498, 56.250], ["M9", 29.498, 68.750], ["M9", 29.498, 81.250], ["M9", 29.498, 93.750], ["M9", 29.498, 106.250], ["M9", 29.498, 118.750], ["M9", 29.498, 131.250], ["M9", 29.498, 143.750], ["M9", 29.498, 156.250], ["M9", 29.498, 168.750], ["M9", 18.104, 6.250], ["M9", 18.104, 18.750], ["M9", 18.104, 31.250], ["M9", 18.104, 43.750], ["M9", 18.104, 56.250], ["M9", 18.104, 68.750], ["M9", 18.104, 81.250], ["M9", 18.104, 93.750], ["M9", 18.104, 106.250], ["M9", 18.104, 118.750], ["M9", 18.104, 131.250], ["M9", 18.104, 143.750], ["M9", 18.104, 156.250], ["M9", 18.104, 168.750], ["M9", 6.710, 6.250], ["M9", 6.710, 18.750], ["M9", 6.710, 31.250], ["M9", 6.710, 43.750], ["M9", 6.710, 56.250], ["M9", 6.710, 68.750], ["M9", 6.710, 81.250], ["M9", 6.710, 93.750], ["M9", 6.710, 106.250], ["M9", 6.710, 118.750], ["M9", 6.710, 131.250], ["M9", 6.710, 143.750], ["M9", 6.710, 156.250], ["M9", 6.710, 168.750], ["M9", 142.692, 6.250], ["M9", 142.692, 18.750], ["M9", 142.692, 31.250], ["M9", 142.692, 43.750], ["M9", 142.692, 56.250], ["M9", 142.692, 68.750], ["M9", 142.692, 81.250], ["M9", 142.692, 93.750], ["M9", 142.692, 106.250], ["M9", 142.692, 118.750], ["M9", 142.692, 131.250], ["M9", 142.692, 143.750], ["M9", 142.692, 156.250], ["M9", 142.692, 168.750], ["M9", 0.840, 6.250], ["M9", 0.840, 18.750], ["M9", 0.840, 31.250], ["M9", 0.840, 43.750], ["M9", 0.840, 56.250], ["M9", 0.840, 68.750], ["M9", 0.840, 81.250], ["M9", 0.840, 93.750], ["M9", 0.840, 106.250], ["M9", 0.840, 118.750], ["M9", 0.840, 131.250], ["M9", 0.840, 143.750], ["M9", 0.840, 156.250], ["M9", 0.840, 168.750]]
sources.VSS = [["M9", 134.444, 12.500], ["M9", 134.444, 25.000], ["M9", 134.444, 37.500], ["M9", 134.444, 50.000], ["M9", 134.444, 62.500], ["M9", 134.444, 75.000], ["M9", 134.444, 87.500], ["M9", 134.444, 100.000], ["M9", 134.444, 112.500], ["M9", 134.444, 125.000], ["M9", 134.444, 137.500], ["M9", 134.444, 150.000], ["M9", 134.444, 162.500], ["M9", 134.444, 175.000], ["M9", 123.050, 12.500], ["M9", 123.050, 25.000], ["M9", 123.050, 37.500], ["M9", 123.050, 50.000], ["M9", 123.050, 62.500], ["M9", 123.050, 75.000], ["M9", 123.050, 87.500], ["M9", 123.050, 100.000], ["M9", 123.050, 112.500], ["M9", 123.050, 125.000], ["M9", 123.050, 137.500], ["M9", 123.050, 150.000], ["M9", 123.050, 162.500], ["M9", 123.050, 175.000], ["M9", 111.656, 12.500], ["M9", 111.656, 25.000], ["M9", 111.656, 37.500], ["M9", 111.656, 50.000], ["M9", 111.656, 62.500], ["M9", 111.656, 75.000], ["M9", 111.656, 87.500], ["M9", 111.656, 100.000], ["M9", 111.656, 112.500], ["M9", 111.656, 125.000], ["M9", 111.656, 137.500], ["M9", 111.656, 150.000], ["M9", 111.656, 162.500], ["M9", 111.656, 175.000], ["M9", 100.262, 12.500], ["M9", 100.262, 25.000], ["M9", 100.262, 37.500], ["M9", 100.262, 50.000], ["M9", 100.262, 62.500], ["M9", 100.262, 75.000], ["M9", 100.262, 87.500], ["M9", 100.262, 100.000], ["M9", 100.262, 112.500], ["M9", 100.262, 125.000], ["M9", 100.262, 137.500], ["M9", 100.262, 150.000], ["M9", 100.262, 162.500], ["M9", 100.262, 175.000], ["M9", 88.868, 12.500], ["M9", 88.868, 25.000], ["M9", 88.868, 37.500], ["M9", 88.868, 50.000], ["M9", 88.868, 62.500], ["M9", 88.868, 75.000], ["M9", 88.868, 87.500], ["M9", 88.868, 100.000], ["M9", 88.868, 112.500], ["M9", 88.868, 125.000], ["M9", 88.868, 137.500], ["M9", 88.868, 150.000], ["M9", 88.868, 162.500], ["M9", 88.868, 175.000], ["M9", 77.474, 12.500], ["M9", 77.474, 25.000], ["M9", 77.474, 37.500], ["M9", 77.474, 50.000], ["M9", 77.474, 62.500], ["M9", 77.474, 75.000], ["M9", 77.474, 87.500], ["M9", 77.474, 100.000], ["M9", 77.474, 112.500], ["M9", 77.474, 125.000], ["M9", 77.474, 137.500], ["M9", 77.474, 150.000], ["M9", 77.474, 162.500], ["M9", 77.474, 175.000], ["M9", 66.080, 12.500], ["M9", 66.080, 25.000], ["M9", 66.080, 37.500], ["M9", 66.080, 50.000], ["M9", 66.080, 62.500], ["M9", 66.080, 75.000], ["M9", 66.080, 87.500], ["M9", 66.080, 100.000], ["M9", 66.080, 112.500], ["M9", 66.080, 125.000], ["M9", 66.080, 137.500], ["M9", 66.080, 150.000], ["M9", 66.080, 162.500], ["M9", 66.080, 175.000], ["M9", 54.686, 12.500], ["M9", 54.686, 25.000], ["M9", 54.686, 37.500], ["M9", 54.686, 50.000], ["M9", 54.686, 62.500], ["M9", 54.686, 75.000], ["M9", 54.686, 87.500], ["M9", 54.686, 100.000], ["M9", 54.686, 112.500], ["M9", 54.686, 125.000], ["M9", 54.686, 137.500], ["M9", 54.686, 150.000], ["M9", 54.686, 162.500], ["M9", 54.686, 175.000], ["M9", 43.292, 12.500], ["M9", 43.292, 25.000], ["M9", 43.292, 37.500], ["M9", 43.292, 50.000], ["M9", 43.292, 62.500], ["M9", 43.292, 75.000], ["M9", 43.292, 87.500], ["M9", 43.292, 100.000], ["M9", 43.292, 112.500], ["M9", 43.292, 125.000], ["M9", 43.292, 137.500], ["M9", 43.292, 150.000], ["M9", 43.292, 162.500], ["M9", 43.292, 175.000], ["M9", 31.898, 12.500], ["M9", 31.898, 25.000], ["M9", 31.898, 37.500], ["M9", 31.898, 50.000], ["M9", 31.898, 62.500], ["M9", 31.898, 75.000], ["M9", 31.898, 87.500], ["M9", 31.898, 100.000], ["M9", 31.898, 112.500], ["M9", 31.898, 125.000], ["M9", 31.898, 137.500], ["M9", 31.898, 150.000], ["M9", 31.898, 162.500], ["M9", 31.898, 175.000], ["M9", 20.504, 12.500], ["M9", 20.504, 25.000], ["M9", 20.504, 37.500], ["M9", 20.504, 50.000], ["M9", 20.504, 62.500], ["M9", 20.504, 75.000], ["M9", 20.504, 87.500], ["M9", 20.504, 100.000], ["M9", 20.504, 112.500], ["M9", 20.504, 125.000], ["M9", 20.504, 137.500], ["M9", 20.504, 150.000], ["M9", 20.504, 162.500], ["M9", 20.504, 175.000], ["M9", 9.110, 12.500], ["M9", 9.110, 25.000], ["M9", 9.110, 37.500], ["M9", 9.110, 50.000], ["M9", 9.110, 62.500], ["M9", 9.110, 75.000], ["M9", 9.110, 87.500], ["M9", 9.110, 100.000], ["M9", 9.110, 112.500], ["M9", 9.110, 125.000], ["M9", 9.110, 137.500], ["M9", 9.110, 150.000], ["M9", 9.110, 162.500], ["M9", 9.110, 175.000], ["M9", 141.232, 12.500], ["M9", 141.232, 25.000], ["M9", 141.232, 37.500], ["M9", 141.232, 50.000], ["M9", 141.232, 62.500], ["M9", 141.232, 75.000], ["M9", 141.232, 87.500], ["M9", 141.232, 100.000], ["M9", 141.232, 112.500], ["M9", 141.232, 125.000], ["M9", 141.232, 137.500], ["M9", 141.232, 150.000], ["M9", 141.232, 162.500], ["M9", 141.232, 175.000], ["M9", 2.300, 12.500], ["M9", 2.300, 25.000], ["M9", 2.300, 37.500], ["M9", 2.300, 50.000], ["M9", 2.300, 62.500], ["M9", 2.300, 75.000], ["M9", 2.300, 87.500], ["M9", 2.300, 100.000], ["M9", 2.300, 112.500], ["M9", 2.300, 125.000], ["M9", 2.300, 137.500], ["M9", 2.300, 150.000], ["M9", 2.300, 162.500], ["M9", 2.300, 175.000]]
