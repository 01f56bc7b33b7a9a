# written by scripts/bump_sources.py from build/djt/pdn.odb, 16 um pads
[power]
sources.VDD = [
  ["M9", 23.08, 41.365],
  ["M9", 23.08, 43.165],
  ["M9", 23.08, 44.965],
  ["M9", 23.08, 46.765],
  ["M9", 23.08, 48.565],
  ["M9", 23.08, 50.365],
  ["M9", 23.08, 52.165],
  ["M9", 23.08, 53.965],
  ["M9", 29.08, 41.365],
  ["M9", 29.08, 43.165],
  ["M9", 29.08, 44.965],
  ["M9", 29.08, 46.765],
  ["M9", 29.08, 48.565],
  ["M9", 29.08, 50.365],
  ["M9", 29.08, 52.165],
  ["M9", 29.08, 53.965],
  ["M9", 59.08, 6.01],
  ["M9", 59.08, 7.81],
  ["M9", 59.08, 9.61],
  ["M9", 59.08, 11.41],
  ["M9", 59.08, 13.21],
  ["M9", 59.08, 15.01],
  ["M9", 59.08, 16.81],
  ["M9", 59.08, 18.61],
  ["M9", 59.08, 76.72],
  ["M9", 59.08, 78.52],
  ["M9", 59.08, 80.32],
  ["M9", 59.08, 82.12],
  ["M9", 59.08, 83.92],
  ["M9", 59.08, 85.72],
  ["M9", 59.08, 87.52],
  ["M9", 59.08, 89.32],
  ["M9", 65.08, 6.01],
  ["M9", 65.08, 7.81],
  ["M9", 65.08, 9.61],
  ["M9", 65.08, 11.41],
  ["M9", 65.08, 13.21],
  ["M9", 65.08, 15.01],
  ["M9", 65.08, 16.81],
  ["M9", 65.08, 18.61],
  ["M9", 65.08, 76.72],
  ["M9", 65.08, 78.52],
  ["M9", 65.08, 80.32],
  ["M9", 65.08, 82.12],
  ["M9", 65.08, 83.92],
  ["M9", 65.08, 85.72],
  ["M9", 65.08, 87.52],
  ["M9", 65.08, 89.32],
  ["M9", 89.08, 41.365],
  ["M9", 89.08, 43.165],
  ["M9", 89.08, 44.965],
  ["M9", 89.08, 46.765],
  ["M9", 89.08, 48.565],
  ["M9", 89.08, 50.365],
  ["M9", 89.08, 52.165],
  ["M9", 89.08, 53.965],
  ["M9", 95.08, 41.365],
  ["M9", 95.08, 43.165],
  ["M9", 95.08, 44.965],
  ["M9", 95.08, 46.765],
  ["M9", 95.08, 48.565],
  ["M9", 95.08, 50.365],
  ["M9", 95.08, 52.165],
  ["M9", 95.08, 53.965],
  ["M9", 101.08, 41.365],
  ["M9", 101.08, 43.165],
  ["M9", 101.08, 44.965],
  ["M9", 101.08, 46.765],
  ["M9", 101.08, 48.565],
  ["M9", 101.08, 50.365],
  ["M9", 101.08, 52.165],
  ["M9", 101.08, 53.965],
  ["M9", 125.08, 6.01],
  ["M9", 125.08, 7.81],
  ["M9", 125.08, 9.61],
  ["M9", 125.08, 11.41],
  ["M9", 125.08, 13.21],
  ["M9", 125.08, 15.01],
  ["M9", 125.08, 16.81],
  ["M9", 125.08, 18.61],
  ["M9", 125.08, 76.72],
  ["M9", 125.08, 78.52],
  ["M9", 125.08, 80.32],
  ["M9", 125.08, 82.12],
  ["M9", 125.08, 83.92],
  ["M9", 125.08, 85.72],
  ["M9", 125.08, 87.52],
  ["M9", 125.08, 89.32],
  ["M9", 131.08, 6.01],
  ["M9", 131.08, 7.81],
  ["M9", 131.08, 9.61],
  ["M9", 131.08, 11.41],
  ["M9", 131.08, 13.21],
  ["M9", 131.08, 15.01],
  ["M9", 131.08, 16.81],
  ["M9", 131.08, 18.61],
  ["M9", 131.08, 76.72],
  ["M9", 131.08, 78.52],
  ["M9", 131.08, 80.32],
  ["M9", 131.08, 82.12],
  ["M9", 131.08, 83.92],
  ["M9", 131.08, 85.72],
  ["M9", 131.08, 87.52],
  ["M9", 131.08, 89.32],
  ["M9", 137.08, 6.01],
  ["M9", 137.08, 7.81],
  ["M9", 137.08, 9.61],
  ["M9", 137.08, 11.41],
  ["M9", 137.08, 13.21],
  ["M9", 137.08, 15.01],
  ["M9", 137.08, 16.81],
  ["M9", 137.08, 18.61],
  ["M9", 137.08, 76.72],
  ["M9", 137.08, 78.52],
  ["M9", 137.08, 80.32],
  ["M9", 137.08, 82.12],
  ["M9", 137.08, 83.92],
  ["M9", 137.08, 85.72],
  ["M9", 137.08, 87.52],
  ["M9", 137.08, 89.32],
  ["M9", 161.08, 41.365],
  ["M9", 161.08, 43.165],
  ["M9", 161.08, 44.965],
  ["M9", 161.08, 46.765],
  ["M9", 161.08, 48.565],
  ["M9", 161.08, 50.365],
  ["M9", 161.08, 52.165],
  ["M9", 161.08, 53.965],
  ["M9", 167.08, 41.365],
  ["M9", 167.08, 43.165],
  ["M9", 167.08, 44.965],
  ["M9", 167.08, 46.765],
  ["M9", 167.08, 48.565],
  ["M9", 167.08, 50.365],
  ["M9", 167.08, 52.165],
  ["M9", 167.08, 53.965],
  ["M9", 173.08, 41.365],
  ["M9", 173.08, 43.165],
  ["M9", 173.08, 44.965],
  ["M9", 173.08, 46.765],
  ["M9", 173.08, 48.565],
  ["M9", 173.08, 50.365],
  ["M9", 173.08, 52.165],
  ["M9", 173.08, 53.965],
]
sources.VSS = [
  ["M9", 20.08, 6.01],
  ["M9", 20.08, 7.81],
  ["M9", 20.08, 9.61],
  ["M9", 20.08, 11.41],
  ["M9", 20.08, 13.21],
  ["M9", 20.08, 15.01],
  ["M9", 20.08, 16.81],
  ["M9", 20.08, 18.61],
  ["M9", 20.08, 76.72],
  ["M9", 20.08, 78.52],
  ["M9", 20.08, 80.32],
  ["M9", 20.08, 82.12],
  ["M9", 20.08, 83.92],
  ["M9", 20.08, 85.72],
  ["M9", 20.08, 87.52],
  ["M9", 20.08, 89.32],
  ["M9", 26.08, 6.01],
  ["M9", 26.08, 7.81],
  ["M9", 26.08, 9.61],
  ["M9", 26.08, 11.41],
  ["M9", 26.08, 13.21],
  ["M9", 26.08, 15.01],
  ["M9", 26.08, 16.81],
  ["M9", 26.08, 18.61],
  ["M9", 26.08, 76.72],
  ["M9", 26.08, 78.52],
  ["M9", 26.08, 80.32],
  ["M9", 26.08, 82.12],
  ["M9", 26.08, 83.92],
  ["M9", 26.08, 85.72],
  ["M9", 26.08, 87.52],
  ["M9", 26.08, 89.32],
  ["M9", 32.08, 6.01],
  ["M9", 32.08, 7.81],
  ["M9", 32.08, 9.61],
  ["M9", 32.08, 11.41],
  ["M9", 32.08, 13.21],
  ["M9", 32.08, 15.01],
  ["M9", 32.08, 16.81],
  ["M9", 32.08, 18.61],
  ["M9", 32.08, 76.72],
  ["M9", 32.08, 78.52],
  ["M9", 32.08, 80.32],
  ["M9", 32.08, 82.12],
  ["M9", 32.08, 83.92],
  ["M9", 32.08, 85.72],
  ["M9", 32.08, 87.52],
  ["M9", 32.08, 89.32],
  ["M9", 56.08, 41.365],
  ["M9", 56.08, 43.165],
  ["M9", 56.08, 44.965],
  ["M9", 56.08, 46.765],
  ["M9", 56.08, 48.565],
  ["M9", 56.08, 50.365],
  ["M9", 56.08, 52.165],
  ["M9", 56.08, 53.965],
  ["M9", 62.08, 41.365],
  ["M9", 62.08, 43.165],
  ["M9", 62.08, 44.965],
  ["M9", 62.08, 46.765],
  ["M9", 62.08, 48.565],
  ["M9", 62.08, 50.365],
  ["M9", 62.08, 52.165],
  ["M9", 62.08, 53.965],
  ["M9", 68.08, 41.365],
  ["M9", 68.08, 43.165],
  ["M9", 68.08, 44.965],
  ["M9", 68.08, 46.765],
  ["M9", 68.08, 48.565],
  ["M9", 68.08, 50.365],
  ["M9", 68.08, 52.165],
  ["M9", 68.08, 53.965],
  ["M9", 92.08, 6.01],
  ["M9", 92.08, 7.81],
  ["M9", 92.08, 9.61],
  ["M9", 92.08, 11.41],
  ["M9", 92.08, 13.21],
  ["M9", 92.08, 15.01],
  ["M9", 92.08, 16.81],
  ["M9", 92.08, 18.61],
  ["M9", 92.08, 76.72],
  ["M9", 92.08, 78.52],
  ["M9", 92.08, 80.32],
  ["M9", 92.08, 82.12],
  ["M9", 92.08, 83.92],
  ["M9", 92.08, 85.72],
  ["M9", 92.08, 87.52],
  ["M9", 92.08, 89.32],
  ["M9", 98.08, 6.01],
  ["M9", 98.08, 7.81],
  ["M9", 98.08, 9.61],
  ["M9", 98.08, 11.41],
  ["M9", 98.08, 13.21],
  ["M9", 98.08, 15.01],
  ["M9", 98.08, 16.81],
  ["M9", 98.08, 18.61],
  ["M9", 98.08, 76.72],
  ["M9", 98.08, 78.52],
  ["M9", 98.08, 80.32],
  ["M9", 98.08, 82.12],
  ["M9", 98.08, 83.92],
  ["M9", 98.08, 85.72],
  ["M9", 98.08, 87.52],
  ["M9", 98.08, 89.32],
  ["M9", 104.08, 6.01],
  ["M9", 104.08, 7.81],
  ["M9", 104.08, 9.61],
  ["M9", 104.08, 11.41],
  ["M9", 104.08, 13.21],
  ["M9", 104.08, 15.01],
  ["M9", 104.08, 16.81],
  ["M9", 104.08, 18.61],
  ["M9", 104.08, 76.72],
  ["M9", 104.08, 78.52],
  ["M9", 104.08, 80.32],
  ["M9", 104.08, 82.12],
  ["M9", 104.08, 83.92],
  ["M9", 104.08, 85.72],
  ["M9", 104.08, 87.52],
  ["M9", 104.08, 89.32],
  ["M9", 128.08, 41.365],
  ["M9", 128.08, 43.165],
  ["M9", 128.08, 44.965],
  ["M9", 128.08, 46.765],
  ["M9", 128.08, 48.565],
  ["M9", 128.08, 50.365],
  ["M9", 128.08, 52.165],
  ["M9", 128.08, 53.965],
  ["M9", 134.08, 41.365],
  ["M9", 134.08, 43.165],
  ["M9", 134.08, 44.965],
  ["M9", 134.08, 46.765],
  ["M9", 134.08, 48.565],
  ["M9", 134.08, 50.365],
  ["M9", 134.08, 52.165],
  ["M9", 134.08, 53.965],
  ["M9", 140.08, 41.365],
  ["M9", 140.08, 43.165],
  ["M9", 140.08, 44.965],
  ["M9", 140.08, 46.765],
  ["M9", 140.08, 48.565],
  ["M9", 140.08, 50.365],
  ["M9", 140.08, 52.165],
  ["M9", 140.08, 53.965],
  ["M9", 164.08, 6.01],
  ["M9", 164.08, 7.81],
  ["M9", 164.08, 9.61],
  ["M9", 164.08, 11.41],
  ["M9", 164.08, 13.21],
  ["M9", 164.08, 15.01],
  ["M9", 164.08, 16.81],
  ["M9", 164.08, 18.61],
  ["M9", 164.08, 76.72],
  ["M9", 164.08, 78.52],
  ["M9", 164.08, 80.32],
  ["M9", 164.08, 82.12],
  ["M9", 164.08, 83.92],
  ["M9", 164.08, 85.72],
  ["M9", 164.08, 87.52],
  ["M9", 164.08, 89.32],
  ["M9", 170.08, 6.01],
  ["M9", 170.08, 7.81],
  ["M9", 170.08, 9.61],
  ["M9", 170.08, 11.41],
  ["M9", 170.08, 13.21],
  ["M9", 170.08, 15.01],
  ["M9", 170.08, 16.81],
  ["M9", 170.08, 18.61],
  ["M9", 170.08, 76.72],
  ["M9", 170.08, 78.52],
  ["M9", 170.08, 80.32],
  ["M9", 170.08, 82.12],
  ["M9", 170.08, 83.92],
  ["M9", 170.08, 85.72],
  ["M9", 170.08, 87.52],
  ["M9", 170.08, 89.32],
]
