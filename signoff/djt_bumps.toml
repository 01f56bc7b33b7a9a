# written by scripts/bump_sources.py from build/djt/pdn.odb
[power]
sources.VDD = [
  ["M9", 33.28, 48.465],
  ["M9", 58.28, 13.11],
  ["M9", 58.28, 83.82],
  ["M9", 108.28, 48.465],
  ["M9", 133.28, 13.11],
  ["M9", 133.28, 83.82],
  ["M9", 158.28, 48.465],
]
sources.VSS = [
  ["M9", 30.08, 13.11],
  ["M9", 30.08, 83.82],
  ["M9", 55.08, 48.465],
  ["M9", 105.08, 13.11],
  ["M9", 105.08, 83.82],
  ["M9", 130.08, 48.465],
  ["M9", 180.08, 13.11],
  ["M9", 180.08, 83.82],
]
