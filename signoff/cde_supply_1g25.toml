# Supply connection of the top level for the sign-off's drop analysis, written by
# scripts/ir_drop.tcl (make ir-drop) from the M9 pins of the routed layout
[power]
sources.VDD = [["M9", 134.960, 6.250], ["M9", 134.960, 18.750], ["M9", 134.960, 31.250], ["M9", 134.960, 43.750], ["M9", 134.960, 56.250], ["M9", 134.960, 68.750], ["M9", 134.960, 81.250], ["M9", 134.960, 93.750], ["M9", 134.960, 106.250], ["M9", 134.960, 118.750], ["M9", 134.960, 131.250], ["M9", 134.960, 143.750], ["M9", 134.960, 156.250], ["M9", 134.960, 168.750], ["M9", 125.078, 6.250], ["M9", 125.078, 18.750], ["M9", 125.078, 31.250], ["M9", 125.078, 43.750], ["M9", 125.078, 56.250], ["M9", 125.078, 68.750], ["M9", 125.078, 81.250], ["M9", 125.078, 93.750], ["M9", 125.078, 106.250], ["M9", 125.078, 118.750], ["M9", 125.078, 131.250], ["M9", 125.078, 143.750], ["M9", 125.078, 156.250], ["M9", 125.078, 168.750], ["M9", 115.196, 6.250], ["M9", 115.196, 18.750], ["M9", 115.196, 31.250], ["M9", 115.196, 43.750], ["M9", 115.196, 56.250], ["M9", 115.196, 68.750], ["M9", 115.196, 81.250], ["M9", 115.196, 93.750], ["M9", 115.196, 106.250], ["M9", 115.196, 118.750], ["M9", 115.196, 131.250], ["M9", 115.196, 143.750], ["M9", 115.196, 156.250], ["M9", 115.196, 168.750], ["M9", 105.314, 6.250], ["M9", 105.314, 18.750], ["M9", 105.314, 31.250], ["M9", 105.314, 43.750], ["M9", 105.314, 56.250], ["M9", 105.314, 68.750], ["M9", 105.314, 81.250], ["M9", 105.314, 93.750], ["M9", 105.314, 106.250], ["M9", 105.314, 118.750], ["M9", 105.314, 131.250], ["M9", 105.314, 143.750], ["M9", 105.314, 156.250], ["M9", 105.314, 168.750], ["M9", 95.432, 6.250], ["M9", 95.432, 18.750], ["M9", 95.432, 31.250], ["M9", 95.432, 43.750], ["M9", 95.432, 56.250], ["M9", 95.432, 68.750], ["M9", 95.432, 81.250], ["M9", 95.432, 93.750], ["M9", 95.432, 106.250], ["M9", 95.432, 118.750], ["M9", 95.432, 131.250], ["M9", 95.432, 143.750], ["M9", 95.432, 156.250], ["M9", 95.432, 168.750], ["M9", 85.550, 6.250], ["M9", 85.550, 18.750], ["M9", 85.550, 31.250], ["M9", 85.550, 43.750], ["M9", 85.550, 56.250], ["M9", 85.550, 68.750], ["M9", 85.550, 81.250], ["M9", 85.550, 93.750], ["M9", 85.550, 106.250], ["M9", 85.550, 118.750], ["M9", 85.550, 131.250], ["M9", 85.550, 143.750], ["M9", 85.550, 156.250], ["M9", 85.550, 168.750], ["M9", 75.668, 6.250], ["M9", 75.668, 18.750], ["M9", 75.668, 31.250], ["M9", 75.668, 43.750], ["M9", 75.668, 56.250], ["M9", 75.668, 68.750], ["M9", 75.668, 81.250], ["M9", 75.668, 93.750], ["M9", 75.668, 106.250], ["M9", 75.668, 118.750], ["M9", 75.668, 131.250], ["M9", 75.668, 143.750], ["M9", 75.668, 156.250], ["M9", 75.668, 168.750], ["M9", 65.786, 6.250], ["M9", 65.786, 18.750], ["M9", 65.786, 31.250], ["M9", 65.786, 43.750], ["M9", 65.786, 56.250], ["M9", 65.786, 68.750], ["M9", 65.786, 81.250], ["M9", 65.786, 93.750], ["M9", 65.786, 106.250], ["M9", 65.786, 118.750], ["M9", 65.786, 131.250], ["M9", 65.786, 143.750], ["M9", 65.786, 156.250], ["M9", 65.786, 168.750], ["M9", 55.904, 6.250], ["M9", 55.904, 18.750], ["M9", 55.904, 31.250], ["M9", 55.904, 43.750], ["M9", 55.904, 56.250], ["M9", 55.904, 68.750], ["M9", 55.904, 81.250], ["M9", 55.904, 93.750], ["M9", 55.904, 106.250], ["M9", 55.904, 118.750], ["M9", 55.904, 131.250], ["M9", 55.904, 143.750], ["M9", 55.904, 156.250], ["M9", 55.904, 168.750], ["M9", 46.022, 6.250], ["M9", 46.022, 18.750], ["M9", 46.022, 31.250], ["M9", 46.022, 43.750], ["M9", 46.022, 56.250], ["M9", 46.022, 68.750], ["M9", 46.022, 81.250], ["M9", 46.022, 93.750], ["M9", 46.022, 106.250], ["M9", 46.022, 118.750], ["M9", 46.022, 131.250], ["M9", 46.022, 143.750], ["M9", 46.022, 156.250], ["M9", 46.022, 168.750], ["M9", 36.140, 6.250], ["M9", 36.140, 18.750], ["M9", 36.140, 31.250], ["M9", 36.140, 43.750], ["M9", 36.140, 56.250], ["M9", 36.140, 68.750], ["M9", 36.140, 81.250], ["M9", 36.140, 93.750], ["M9", 36.140, 106.250], ["M9", 36.140, 118.750], ["M9", 36.140, 131.250], ["M9", 36.140, 143.750], ["M9", 36.140, 156.250], ["M9", 36.140, 168.750], ["M9", 26.258, 6.250], ["M9", 26.258, 18.750], ["M9", 26.258, 31.250], ["M9", 26.258, 43.750], ["M9", 26.258, 56.250], ["M9", 26.258, 68.750], ["M9", 26.258, 81.250], ["M9", 26.258, 93.750], ["M9", 26.258, 106.250], ["M9", 26.258, 118.750], ["M9", 26.258, 131.250], ["M9", 26.258, 143.750], ["M9", 26.258, 156.250], ["M9", 26.258, 168.750], ["M9", 16.376, 6.250], ["M9", 16.376, 18.750], ["M9", 16.376, 31.250], ["M9", 16.376, 43.750], ["M9", 16.376, 56.250], ["M9", 16.376, 68.750], ["M9", 16.376, 81.250], ["M9", 16.376, 93.750], ["M9", 16.376, 106.250], ["M9", 16.376, 118.750], ["M9", 16.376, 131.250], ["M9", 16.376, 143.750], ["M9", 16.376, 156.250], ["M9", 16.376, 168.750], ["M9", 6.494, 6.250], ["M9", 6.494, 18.750], ["M9", 6.494, 31.250], ["M9", 6.494, 43.750], ["M9", 6.494, 56.250], ["M9", 6.494, 68.750], ["M9", 6.494, 81.250], ["M9", 6.494, 93.750], ["M9", 6.494, 106.250], ["M9", 6.494, 118.750], ["M9", 6.494, 131.250], ["M9", 6.494, 143.750], ["M9", 6.494, 156.250], ["M9", 6.494, 168.750], ["M9", 142.692, 6.250], ["M9", 142.692, 18.750], ["M9", 142.692, 31.250], ["M9", 142.692, 43.750], ["M9", 142.692, 56.250], ["M9", 142.692, 68.750], ["M9", 142.692, 81.250], ["M9", 142.692, 93.750], ["M9", 142.692, 106.250], ["M9", 142.692, 118.750], ["M9", 142.692, 131.250], ["M9", 142.692, 143.750], ["M9", 142.692, 156.250], ["M9", 142.692, 168.750], ["M9", 0.840, 6.250], ["M9", 0.840, 18.750], ["M9", 0.840, 31.250], ["M9", 0.840, 43.750], ["M9", 0.840, 56.250], ["M9", 0.840, 68.750], ["M9", 0.840, 81.250], ["M9", 0.840, 93.750], ["M9", 0.840, 106.250], ["M9", 0.840, 118.750], ["M9", 0.840, 131.250], ["M9", 0.840, 143.750], ["M9", 0.840, 156.250], ["M9", 0.840, 168.750]]
sources.VSS = [["M9", 137.360, 12.500], ["M9", 137.360, 25.000], ["M9", 137.360, 37.500], ["M9", 137.360, 50.000], ["M9", 137.360, 62.500], ["M9", 137.360, 75.000], ["M9", 137.360, 87.500], ["M9", 137.360, 100.000], ["M9", 137.360, 112.500], ["M9", 137.360, 125.000], ["M9", 137.360, 137.500], ["M9", 137.360, 150.000], ["M9", 137.360, 162.500], ["M9", 137.360, 175.000], ["M9", 127.478, 12.500], ["M9", 127.478, 25.000], ["M9", 127.478, 37.500], ["M9", 127.478, 50.000], ["M9", 127.478, 62.500], ["M9", 127.478, 75.000], ["M9", 127.478, 87.500], ["M9", 127.478, 100.000], ["M9", 127.478, 112.500], ["M9", 127.478, 125.000], ["M9", 127.478, 137.500], ["M9", 127.478, 150.000], ["M9", 127.478, 162.500], ["M9", 127.478, 175.000], ["M9", 117.596, 12.500], ["M9", 117.596, 25.000], ["M9", 117.596, 37.500], ["M9", 117.596, 50.000], ["M9", 117.596, 62.500], ["M9", 117.596, 75.000], ["M9", 117.596, 87.500], ["M9", 117.596, 100.000], ["M9", 117.596, 112.500], ["M9", 117.596, 125.000], ["M9", 117.596, 137.500], ["M9", 117.596, 150.000], ["M9", 117.596, 162.500], ["M9", 117.596, 175.000], ["M9", 107.714, 12.500], ["M9", 107.714, 25.000], ["M9", 107.714, 37.500], ["M9", 107.714, 50.000], ["M9", 107.714, 62.500], ["M9", 107.714, 75.000], ["M9", 107.714, 87.500], ["M9", 107.714, 100.000], ["M9", 107.714, 112.500], ["M9", 107.714, 125.000], ["M9", 107.714, 137.500], ["M9", 107.714, 150.000], ["M9", 107.714, 162.500], ["M9", 107.714, 175.000], ["M9", 97.832, 12.500], ["M9", 97.832, 25.000], ["M9", 97.832, 37.500], ["M9", 97.832, 50.000], ["M9", 97.832, 62.500], ["M9", 97.832, 75.000], ["M9", 97.832, 87.500], ["M9", 97.832, 100.000], ["M9", 97.832, 112.500], ["M9", 97.832, 125.000], ["M9", 97.832, 137.500], ["M9", 97.832, 150.000], ["M9", 97.832, 162.500], ["M9", 97.832, 175.000], ["M9", 87.950, 12.500], ["M9", 87.950, 25.000], ["M9", 87.950, 37.500], ["M9", 87.950, 50.000], ["M9", 87.950, 62.500], ["M9", 87.950, 75.000], ["M9", 87.950, 87.500], ["M9", 87.950, 100.000], ["M9", 87.950, 112.500], ["M9", 87.950, 125.000], ["M9", 87.950, 137.500], ["M9", 87.950, 150.000], ["M9", 87.950, 162.500], ["M9", 87.950, 175.000], ["M9", 78.068, 12.500], ["M9", 78.068, 25.000], ["M9", 78.068, 37.500], ["M9", 78.068, 50.000], ["M9", 78.068, 62.500], ["M9", 78.068, 75.000], ["M9", 78.068, 87.500], ["M9", 78.068, 100.000], ["M9", 78.068, 112.500], ["M9", 78.068, 125.000], ["M9", 78.068, 137.500], ["M9", 78.068, 150.000], ["M9", 78.068, 162.500], ["M9", 78.068, 175.000], ["M9", 68.186, 12.500], ["M9", 68.186, 25.000], ["M9", 68.186, 37.500], ["M9", 68.186, 50.000], ["M9", 68.186, 62.500], ["M9", 68.186, 75.000], ["M9", 68.186, 87.500], ["M9", 68.186, 100.000], ["M9", 68.186, 112.500], ["M9", 68.186, 125.000], ["M9", 68.186, 137.500], ["M9", 68.186, 150.000], ["M9", 68.186, 162.500], ["M9", 68.186, 175.000], ["M9", 58.304, 12.500], ["M9", 58.304, 25.000], ["M9", 58.304, 37.500], ["M9", 58.304, 50.000], ["M9", 58.304, 62.500], ["M9", 58.304, 75.000], ["M9", 58.304, 87.500], ["M9", 58.304, 100.000], ["M9", 58.304, 112.500], ["M9", 58.304, 125.000], ["M9", 58.304, 137.500], ["M9", 58.304, 150.000], ["M9", 58.304, 162.500], ["M9", 58.304, 175.000], ["M9", 48.422, 12.500], ["M9", 48.422, 25.000], ["M9", 48.422, 37.500], ["M9", 48.422, 50.000], ["M9", 48.422, 62.500], ["M9", 48.422, 75.000], ["M9", 48.422, 87.500], ["M9", 48.422, 100.000], ["M9", 48.422, 112.500], ["M9", 48.422, 125.000], ["M9", 48.422, 137.500], ["M9", 48.422, 150.000], ["M9", 48.422, 162.500], ["M9", 48.422, 175.000], ["M9", 38.540, 12.500], ["M9", 38.540, 25.000], ["M9", 38.540, 37.500], ["M9", 38.540, 50.000], ["M9", 38.540, 62.500], ["M9", 38.540, 75.000], ["M9", 38.540, 87.500], ["M9", 38.540, 100.000], ["M9", 38.540, 112.500], ["M9", 38.540, 125.000], ["M9", 38.540, 137.500], ["M9", 38.540, 150.000], ["M9", 38.540, 162.500], ["M9", 38.540, 175.000], ["M9", 28.658, 12.500], ["M9", 28.658, 25.000], ["M9", 28.658, 37.500], ["M9", 28.658, 50.000], ["M9", 28.658, 62.500], ["M9", 28.658, 75.000], ["M9", 28.658, 87.500], ["M9", 28.658, 100.000], ["M9", 28.658, 112.500], ["M9", 28.658, 125.000], ["M9", 28.658, 137.500], ["M9", 28.658, 150.000], ["M9", 28.658, 162.500], ["M9", 28.658, 175.000], ["M9", 18.776, 12.500], ["M9", 18.776, 25.000], ["M9", 18.776, 37.500], ["M9", 18.776, 50.000], ["M9", 18.776, 62.500], ["M9", 18.776, 75.000], ["M9", 18.776, 87.500], ["M9", 18.776, 100.000], ["M9", 18.776, 112.500], ["M9", 18.776, 125.000], ["M9", 18.776, 137.500], ["M9", 18.776, 150.000], ["M9", 18.776, 162.500], ["M9", 18.776, 175.000], ["M9", 8.894, 12.500], ["M9", 8.894, 25.000], ["M9", 8.894, 37.500], ["M9", 8.894, 50.000], ["M9", 8.894, 62.500], ["M9", 8.894, 75.000], ["M9", 8.894, 87.500], ["M9", 8.894, 100.000], ["M9", 8.894, 112.500], ["M9", 8.894, 125.000], ["M9", 8.894, 137.500], ["M9", 8.894, 150.000], ["M9", 8.894, 162.500], ["M9", 8.894, 175.000], ["M9", 141.232, 12.500], ["M9", 141.232, 25.000], ["M9", 141.232, 37.500], ["M9", 141.232, 50.000], ["M9", 141.232, 62.500], ["M9", 141.232, 75.000], ["M9", 141.232, 87.500], ["M9", 141.232, 100.000], ["M9", 141.232, 112.500], ["M9", 141.232, 125.000], ["M9", 141.232, 137.500], ["M9", 141.232, 150.000], ["M9", 141.232, 162.500], ["M9", 141.232, 175.000], ["M9", 2.300, 12.500], ["M9", 2.300, 25.000], ["M9", 2.300, 37.500], ["M9", 2.300, 50.000], ["M9", 2.300, 62.500], ["M9", 2.300, 75.000], ["M9", 2.300, 87.500], ["M9", 2.300, 100.000], ["M9", 2.300, 112.500], ["M9", 2.300, 125.000], ["M9", 2.300, 137.500], ["M9", 2.300, 150.000], ["M9", 2.300, 162.500], ["M9", 2.300, 175.000]]
