# Supply connection of the top level for the sign-off's drop analysis, written by
# scripts/ir_drop.tcl (make ir-drop) from the M9 pins of the routed layout
[power]
sources.VDD = [["M9", 144.572, 6.250], ["M9", 144.572, 18.750], ["M9", 144.572, 31.250], ["M9", 144.572, 43.750], ["M9", 144.572, 56.250], ["M9", 144.572, 68.750], ["M9", 144.572, 81.250], ["M9", 144.572, 93.750], ["M9", 144.572, 106.250], ["M9", 144.572, 118.750], ["M9", 144.572, 131.250], ["M9", 144.572, 143.750], ["M9", 144.572, 156.250], ["M9", 144.572, 168.750], ["M9", 144.572, 181.250], ["M9", 134.690, 6.250], ["M9", 134.690, 18.750], ["M9", 134.690, 31.250], ["M9", 134.690, 43.750], ["M9", 134.690, 56.250], ["M9", 134.690, 68.750], ["M9", 134.690, 81.250], ["M9", 134.690, 93.750], ["M9", 134.690, 106.250], ["M9", 134.690, 118.750], ["M9", 134.690, 131.250], ["M9", 134.690, 143.750], ["M9", 134.690, 156.250], ["M9", 134.690, 168.750], ["M9", 134.690, 181.250], ["M9", 124.808, 6.250], ["M9", 124.808, 18.750], ["M9", 124.808, 31.250], ["M9", 124.808, 43.750], ["M9", 124.808, 56.250], ["M9", 124.808, 68.750], ["M9", 124.808, 81.250], ["M9", 124.808, 93.750], ["M9", 124.808, 106.250], ["M9", 124.808, 118.750], ["M9", 124.808, 131.250], ["M9", 124.808, 143.750], ["M9", 124.808, 156.250], ["M9", 124.808, 168.750], ["M9", 124.808, 181.250], ["M9", 114.926, 6.250], ["M9", 114.926, 18.750], ["M9", 114.926, 31.250], ["M9", 114.926, 43.750], ["M9", 114.926, 56.250], ["M9", 114.926, 68.750], ["M9", 114.926, 81.250], ["M9", 114.926, 93.750], ["M9", 114.926, 106.250], ["M9", 114.926, 118.750], ["M9", 114.926, 131.250], ["M9", 114.926, 143.750], ["M9", 114.926, 156.250], ["M9", 114.926, 168.750], ["M9", 114.926, 181.250], ["M9", 105.044, 6.250], ["M9", 105.044, 18.750], ["M9", 105.044, 31.250], ["M9", 105.044, 43.750], ["M9", 105.044, 56.250], ["M9", 105.044, 68.750], ["M9", 105.044, 81.250], ["M9", 105.044, 93.750], ["M9", 105.044, 106.250], ["M9", 105.044, 118.750], ["M9", 105.044, 131.250], ["M9", 105.044, 143.750], ["M9", 105.044, 156.250], ["M9", 105.044, 168.750], ["M9", 105.044, 181.250], ["M9", 95.162, 6.250], ["M9", 95.162, 18.750], ["M9", 95.162, 31.250], ["M9", 95.162, 43.750], ["M9", 95.162, 56.250], ["M9", 95.162, 68.750], ["M9", 95.162, 81.250], ["M9", 95.162, 93.750], ["M9", 95.162, 106.250], ["M9", 95.162, 118.750], ["M9", 95.162, 131.250], ["M9", 95.162, 143.750], ["M9", 95.162, 156.250], ["M9", 95.162, 168.750], ["M9", 95.162, 181.250], ["M9", 85.280, 6.250], ["M9", 85.280, 18.750], ["M9", 85.280, 31.250], ["M9", 85.280, 43.750], ["M9", 85.280, 56.250], ["M9", 85.280, 68.750], ["M9", 85.280, 81.250], ["M9", 85.280, 93.750], ["M9", 85.280, 106.250], ["M9", 85.280, 118.750], ["M9", 85.280, 131.250], ["M9", 85.280, 143.750], ["M9", 85.280, 156.250], ["M9", 85.280, 168.750], ["M9", 85.280, 181.250], ["M9", 75.398, 6.250], ["M9", 75.398, 18.750], ["M9", 75.398, 31.250], ["M9", 75.398, 43.750], ["M9", 75.398, 56.250], ["M9", 75.398, 68.750], ["M9", 75.398, 81.250], ["M9", 75.398, 93.750], ["M9", 75.398, 106.250], ["M9", 75.398, 118.750], ["M9", 75.398, 131.250], ["M9", 75.398, 143.750], ["M9", 75.398, 156.250], ["M9", 75.398, 168.750], ["M9", 75.398, 181.250], ["M9", 65.516, 6.250], ["M9", 65.516, 18.750], ["M9", 65.516, 31.250], ["M9", 65.516, 43.750], ["M9", 65.516, 56.250], ["M9", 65.516, 68.750], ["M9", 65.516, 81.250], ["M9", 65.516, 93.750], ["M9", 65.516, 106.250], ["M9", 65.516, 118.750], ["M9", 65.516, 131.250], ["M9", 65.516, 143.750], ["M9", 65.516, 156.250], ["M9", 65.516, 168.750], ["M9", 65.516, 181.250], ["M9", 55.634, 6.250], ["M9", 55.634, 18.750], ["M9", 55.634, 31.250], ["M9", 55.634, 43.750], ["M9", 55.634, 56.250], ["M9", 55.634, 68.750], ["M9", 55.634, 81.250], ["M9", 55.634, 93.750], ["M9", 55.634, 106.250], ["M9", 55.634, 118.750], ["M9", 55.634, 131.250], ["M9", 55.634, 143.750], ["M9", 55.634, 156.250], ["M9", 55.634, 168.750], ["M9", 55.634, 181.250], ["M9", 45.752, 6.250], ["M9", 45.752, 18.750], ["M9", 45.752, 31.250], ["M9", 45.752, 43.750], ["M9", 45.752, 56.250], ["M9", 45.752, 68.750], ["M9", 45.752, 81.250], ["M9", 45.752, 93.750], ["M9", 45.752, 106.250], ["M9", 45.752, 118.750], ["M9", 45.752, 131.250], ["M9", 45.752, 143.750], ["M9", 45.752, 156.250], ["M9", 45.752, 168.750], ["M9", 45.752, 181.250], ["M9", 35.870, 6.250], ["M9", 35.870, 18.750], ["M9", 35.870, 31.250], ["M9", 35.870, 43.750], ["M9", 35.870, 56.250], ["M9", 35.870, 68.750], ["M9", 35.870, 81.250], ["M9", 35.870, 93.750], ["M9", 35.870, 106.250], ["M9", 35.870, 118.750], ["M9", 35.870, 131.250], ["M9", 35.870, 143.750], ["M9", 35.870, 156.250], ["M9", 35.870, 168.750], ["M9", 35.870, 181.250], ["M9", 25.988, 6.250], ["M9", 25.988, 18.750], ["M9", 25.988, 31.250], ["M9", 25.988, 43.750], ["M9", 25.988, 56.250], ["M9", 25.988, 68.750], ["M9", 25.988, 81.250], ["M9", 25.988, 93.750], ["M9", 25.988, 106.250], ["M9", 25.988, 118.750], ["M9", 25.988, 131.250], ["M9", 25.988, 143.750], ["M9", 25.988, 156.250], ["M9", 25.988, 168.750], ["M9", 25.988, 181.250], ["M9", 16.106, 6.250], ["M9", 16.106, 18.750], ["M9", 16.106, 31.250], ["M9", 16.106, 43.750], ["M9", 16.106, 56.250], ["M9", 16.106, 68.750], ["M9", 16.106, 81.250], ["M9", 16.106, 93.750], ["M9", 16.106, 106.250], ["M9", 16.106, 118.750], ["M9", 16.106, 131.250], ["M9", 16.106, 143.750], ["M9", 16.106, 156.250], ["M9", 16.106, 168.750], ["M9", 16.106, 181.250], ["M9", 6.224, 6.250], ["M9", 6.224, 18.750], ["M9", 6.224, 31.250], ["M9", 6.224, 43.750], ["M9", 6.224, 56.250], ["M9", 6.224, 68.750], ["M9", 6.224, 81.250], ["M9", 6.224, 93.750], ["M9", 6.224, 106.250], ["M9", 6.224, 118.750], ["M9", 6.224, 131.250], ["M9", 6.224, 143.750], ["M9", 6.224, 156.250], ["M9", 6.224, 168.750], ["M9", 6.224, 181.250], ["M9", 150.576, 6.250], ["M9", 150.576, 18.750], ["M9", 150.576, 31.250], ["M9", 150.576, 43.750], ["M9", 150.576, 56.250], ["M9", 150.576, 68.750], ["M9", 150.576, 81.250], ["M9", 150.576, 93.750], ["M9", 150.576, 106.250], ["M9", 150.576, 118.750], ["M9", 150.576, 131.250], ["M9", 150.576, 143.750], ["M9", 150.576, 156.250], ["M9", 150.576, 168.750], ["M9", 150.576, 181.250], ["M9", 0.840, 6.250], ["M9", 0.840, 18.750], ["M9", 0.840, 31.250], ["M9", 0.840, 43.750], ["M9", 0.840, 56.250], ["M9", 0.840, 68.750], ["M9", 0.840, 81.250], ["M9", 0.840, 93.750], ["M9", 0.840, 106.250], ["M9", 0.840, 118.750], ["M9", 0.840, 131.250], ["M9", 0.840, 143.750], ["M9", 0.840, 156.250], ["M9", 0.840, 168.750], ["M9", 0.840, 181.250]]
sources.VSS = [["M9", 146.972, 12.500], ["M9", 146.972, 25.000], ["M9", 146.972, 37.500], ["M9", 146.972, 50.000], ["M9", 146.972, 62.500], ["M9", 146.972, 75.000], ["M9", 146.972, 87.500], ["M9", 146.972, 100.000], ["M9", 146.972, 112.500], ["M9", 146.972, 125.000], ["M9", 146.972, 137.500], ["M9", 146.972, 150.000], ["M9", 146.972, 162.500], ["M9", 146.972, 175.000], ["M9", 137.090, 12.500], ["M9", 137.090, 25.000], ["M9", 137.090, 37.500], ["M9", 137.090, 50.000], ["M9", 137.090, 62.500], ["M9", 137.090, 75.000], ["M9", 137.090, 87.500], ["M9", 137.090, 100.000], ["M9", 137.090, 112.500], ["M9", 137.090, 125.000], ["M9", 137.090, 137.500], ["M9", 137.090, 150.000], ["M9", 137.090, 162.500], ["M9", 137.090, 175.000], ["M9", 127.208, 12.500], ["M9", 127.208, 25.000], ["M9", 127.208, 37.500], ["M9", 127.208, 50.000], ["M9", 127.208, 62.500], ["M9", 127.208, 75.000], ["M9", 127.208, 87.500], ["M9", 127.208, 100.000], ["M9", 127.208, 112.500], ["M9", 127.208, 125.000], ["M9", 127.208, 137.500], ["M9", 127.208, 150.000], ["M9", 127.208, 162.500], ["M9", 127.208, 175.000], ["M9", 117.326, 12.500], ["M9", 117.326, 25.000], ["M9", 117.326, 37.500], ["M9", 117.326, 50.000], ["M9", 117.326, 62.500], ["M9", 117.326, 75.000], ["M9", 117.326, 87.500], ["M9", 117.326, 100.000], ["M9", 117.326, 112.500], ["M9", 117.326, 125.000], ["M9", 117.326, 137.500], ["M9", 117.326, 150.000], ["M9", 117.326, 162.500], ["M9", 117.326, 175.000], ["M9", 107.444, 12.500], ["M9", 107.444, 25.000], ["M9", 107.444, 37.500], ["M9", 107.444, 50.000], ["M9", 107.444, 62.500], ["M9", 107.444, 75.000], ["M9", 107.444, 87.500], ["M9", 107.444, 100.000], ["M9", 107.444, 112.500], ["M9", 107.444, 125.000], ["M9", 107.444, 137.500], ["M9", 107.444, 150.000], ["M9", 107.444, 162.500], ["M9", 107.444, 175.000], ["M9", 97.562, 12.500], ["M9", 97.562, 25.000], ["M9", 97.562, 37.500], ["M9", 97.562, 50.000], ["M9", 97.562, 62.500], ["M9", 97.562, 75.000], ["M9", 97.562, 87.500], ["M9", 97.562, 100.000], ["M9", 97.562, 112.500], ["M9", 97.562, 125.000], ["M9", 97.562, 137.500], ["M9", 97.562, 150.000], ["M9", 97.562, 162.500], ["M9", 97.562, 175.000], ["M9", 87.680, 12.500], ["M9", 87.680, 25.000], ["M9", 87.680, 37.500], ["M9", 87.680, 50.000], ["M9", 87.680, 62.500], ["M9", 87.680, 75.000], ["M9", 87.680, 87.500], ["M9", 87.680, 100.000], ["M9", 87.680, 112.500], ["M9", 87.680, 125.000], ["M9", 87.680, 137.500], ["M9", 87.680, 150.000], ["M9", 87.680, 162.500], ["M9", 87.680, 175.000], ["M9", 77.798, 12.500], ["M9", 77.798, 25.000], ["M9", 77.798, 37.500], ["M9", 77.798, 50.000], ["M9", 77.798, 62.500], ["M9", 77.798, 75.000], ["M9", 77.798, 87.500], ["M9", 77.798, 100.000], ["M9", 77.798, 112.500], ["M9", 77.798, 125.000], ["M9", 77.798, 137.500], ["M9", 77.798, 150.000], ["M9", 77.798, 162.500], ["M9", 77.798, 175.000], ["M9", 67.916, 12.500], ["M9", 67.916, 25.000], ["M9", 67.916, 37.500], ["M9", 67.916, 50.000], ["M9", 67.916, 62.500], ["M9", 67.916, 75.000], ["M9", 67.916, 87.500], ["M9", 67.916, 100.000], ["M9", 67.916, 112.500], ["M9", 67.916, 125.000], ["M9", 67.916, 137.500], ["M9", 67.916, 150.000], ["M9", 67.916, 162.500], ["M9", 67.916, 175.000], ["M9", 58.034, 12.500], ["M9", 58.034, 25.000], ["M9", 58.034, 37.500], ["M9", 58.034, 50.000], ["M9", 58.034, 62.500], ["M9", 58.034, 75.000], ["M9", 58.034, 87.500], ["M9", 58.034, 100.000], ["M9", 58.034, 112.500], ["M9", 58.034, 125.000], ["M9", 58.034, 137.500], ["M9", 58.034, 150.000], ["M9", 58.034, 162.500], ["M9", 58.034, 175.000], ["M9", 48.152, 12.500], ["M9", 48.152, 25.000], ["M9", 48.152, 37.500], ["M9", 48.152, 50.000], ["M9", 48.152, 62.500], ["M9", 48.152, 75.000], ["M9", 48.152, 87.500], ["M9", 48.152, 100.000], ["M9", 48.152, 112.500], ["M9", 48.152, 125.000], ["M9", 48.152, 137.500], ["M9", 48.152, 150.000], ["M9", 48.152, 162.500], ["M9", 48.152, 175.000], ["M9", 38.270, 12.500], ["M9", 38.270, 25.000], ["M9", 38.270, 37.500], ["M9", 38.270, 50.000], ["M9", 38.270, 62.500], ["M9", 38.270, 75.000], ["M9", 38.270, 87.500], ["M9", 38.270, 100.000], ["M9", 38.270, 112.500], ["M9", 38.270, 125.000], ["M9", 38.270, 137.500], ["M9", 38.270, 150.000], ["M9", 38.270, 162.500], ["M9", 38.270, 175.000], ["M9", 28.388, 12.500], ["M9", 28.388, 25.000], ["M9", 28.388, 37.500], ["M9", 28.388, 50.000], ["M9", 28.388, 62.500], ["M9", 28.388, 75.000], ["M9", 28.388, 87.500], ["M9", 28.388, 100.000], ["M9", 28.388, 112.500], ["M9", 28.388, 125.000], ["M9", 28.388, 137.500], ["M9", 28.388, 150.000], ["M9", 28.388, 162.500], ["M9", 28.388, 175.000], ["M9", 18.506, 12.500], ["M9", 18.506, 25.000], ["M9", 18.506, 37.500], ["M9", 18.506, 50.000], ["M9", 18.506, 62.500], ["M9", 18.506, 75.000], ["M9", 18.506, 87.500], ["M9", 18.506, 100.000], ["M9", 18.506, 112.500], ["M9", 18.506, 125.000], ["M9", 18.506, 137.500], ["M9", 18.506, 150.000], ["M9", 18.506, 162.500], ["M9", 18.506, 175.000], ["M9", 8.624, 12.500], ["M9", 8.624, 25.000], ["M9", 8.624, 37.500], ["M9", 8.624, 50.000], ["M9", 8.624, 62.500], ["M9", 8.624, 75.000], ["M9", 8.624, 87.500], ["M9", 8.624, 100.000], ["M9", 8.624, 112.500], ["M9", 8.624, 125.000], ["M9", 8.624, 137.500], ["M9", 8.624, 150.000], ["M9", 8.624, 162.500], ["M9", 8.624, 175.000], ["M9", 149.116, 12.500], ["M9", 149.116, 25.000], ["M9", 149.116, 37.500], ["M9", 149.116, 50.000], ["M9", 149.116, 62.500], ["M9", 149.116, 75.000], ["M9", 149.116, 87.500], ["M9", 149.116, 100.000], ["M9", 149.116, 112.500], ["M9", 149.116, 125.000], ["M9", 149.116, 137.500], ["M9", 149.116, 150.000], ["M9", 149.116, 162.500], ["M9", 149.116, 175.000], ["M9", 2.300, 12.500], ["M9", 2.300, 25.000], ["M9", 2.300, 37.500], ["M9", 2.300, 50.000], ["M9", 2.300, 62.500], ["M9", 2.300, 75.000], ["M9", 2.300, 87.500], ["M9", 2.300, 100.000], ["M9", 2.300, 112.500], ["M9", 2.300, 125.000], ["M9", 2.300, 137.500], ["M9", 2.300, 150.000], ["M9", 2.300, 162.500], ["M9", 2.300, 175.000]]
