# written by scripts/bump_sources.py from build/djt_compact/pdn.odb, 16 um pads
[power]
sources.VDD = [
  ["M9", 11.08, 37.18],
  ["M9", 11.08, 38.98],
  ["M9", 11.08, 40.78],
  ["M9", 11.08, 42.58],
  ["M9", 11.08, 44.38],
  ["M9", 11.08, 46.18],
  ["M9", 11.08, 47.98],
  ["M9", 11.08, 49.78],
  ["M9", 17.08, 37.18],
  ["M9", 17.08, 38.98],
  ["M9", 17.08, 40.78],
  ["M9", 17.08, 42.58],
  ["M9", 17.08, 44.38],
  ["M9", 17.08, 46.18],
  ["M9", 17.08, 47.98],
  ["M9", 17.08, 49.78],
  ["M9", 23.08, 37.18],
  ["M9", 23.08, 38.98],
  ["M9", 23.08, 40.78],
  ["M9", 23.08, 42.58],
  ["M9", 23.08, 44.38],
  ["M9", 23.08, 46.18],
  ["M9", 23.08, 47.98],
  ["M9", 23.08, 49.78],
  ["M9", 47.08, 1.971],
  ["M9", 47.08, 3.771],
  ["M9", 47.08, 5.571],
  ["M9", 47.08, 7.371],
  ["M9", 47.08, 9.171],
  ["M9", 47.08, 10.971],
  ["M9", 47.08, 12.771],
  ["M9", 47.08, 14.571],
  ["M9", 47.08, 72.535],
  ["M9", 47.08, 74.335],
  ["M9", 47.08, 76.135],
  ["M9", 47.08, 77.935],
  ["M9", 47.08, 79.735],
  ["M9", 47.08, 81.535],
  ["M9", 47.08, 83.335],
  ["M9", 47.08, 85.135],
  ["M9", 53.08, 1.971],
  ["M9", 53.08, 3.771],
  ["M9", 53.08, 5.571],
  ["M9", 53.08, 7.371],
  ["M9", 53.08, 9.171],
  ["M9", 53.08, 10.971],
  ["M9", 53.08, 12.771],
  ["M9", 53.08, 14.571],
  ["M9", 53.08, 72.535],
  ["M9", 53.08, 74.335],
  ["M9", 53.08, 76.135],
  ["M9", 53.08, 77.935],
  ["M9", 53.08, 79.735],
  ["M9", 53.08, 81.535],
  ["M9", 53.08, 83.335],
  ["M9", 53.08, 85.135],
  ["M9", 59.08, 1.971],
  ["M9", 59.08, 3.771],
  ["M9", 59.08, 5.571],
  ["M9", 59.08, 7.371],
  ["M9", 59.08, 9.171],
  ["M9", 59.08, 10.971],
  ["M9", 59.08, 12.771],
  ["M9", 59.08, 14.571],
  ["M9", 59.08, 72.535],
  ["M9", 59.08, 74.335],
  ["M9", 59.08, 76.135],
  ["M9", 59.08, 77.935],
  ["M9", 59.08, 79.735],
  ["M9", 59.08, 81.535],
  ["M9", 59.08, 83.335],
  ["M9", 59.08, 85.135],
  ["M9", 83.08, 37.18],
  ["M9", 83.08, 38.98],
  ["M9", 83.08, 40.78],
  ["M9", 83.08, 42.58],
  ["M9", 83.08, 44.38],
  ["M9", 83.08, 46.18],
  ["M9", 83.08, 47.98],
  ["M9", 83.08, 49.78],
  ["M9", 89.08, 37.18],
  ["M9", 89.08, 38.98],
  ["M9", 89.08, 40.78],
  ["M9", 89.08, 42.58],
  ["M9", 89.08, 44.38],
  ["M9", 89.08, 46.18],
  ["M9", 89.08, 47.98],
  ["M9", 89.08, 49.78],
  ["M9", 95.08, 37.18],
  ["M9", 95.08, 38.98],
  ["M9", 95.08, 40.78],
  ["M9", 95.08, 42.58],
  ["M9", 95.08, 44.38],
  ["M9", 95.08, 46.18],
  ["M9", 95.08, 47.98],
  ["M9", 95.08, 49.78],
  ["M9", 119.08, 1.971],
  ["M9", 119.08, 3.771],
  ["M9", 119.08, 5.571],
  ["M9", 119.08, 7.371],
  ["M9", 119.08, 9.171],
  ["M9", 119.08, 10.971],
  ["M9", 119.08, 12.771],
  ["M9", 119.08, 14.571],
  ["M9", 119.08, 72.535],
  ["M9", 119.08, 74.335],
  ["M9", 119.08, 76.135],
  ["M9", 119.08, 77.935],
  ["M9", 119.08, 79.735],
  ["M9", 119.08, 81.535],
  ["M9", 119.08, 83.335],
  ["M9", 119.08, 85.135],
  ["M9", 125.08, 1.971],
  ["M9", 125.08, 3.771],
  ["M9", 125.08, 5.571],
  ["M9", 125.08, 7.371],
  ["M9", 125.08, 9.171],
  ["M9", 125.08, 10.971],
  ["M9", 125.08, 12.771],
  ["M9", 125.08, 14.571],
  ["M9", 125.08, 72.535],
  ["M9", 125.08, 74.335],
  ["M9", 125.08, 76.135],
  ["M9", 125.08, 77.935],
  ["M9", 125.08, 79.735],
  ["M9", 125.08, 81.535],
  ["M9", 125.08, 83.335],
  ["M9", 125.08, 85.135],
  ["M9", 131.08, 1.971],
  ["M9", 131.08, 3.771],
  ["M9", 131.08, 5.571],
  ["M9", 131.08, 7.371],
  ["M9", 131.08, 9.171],
  ["M9", 131.08, 10.971],
  ["M9", 131.08, 12.771],
  ["M9", 131.08, 14.571],
  ["M9", 131.08, 72.535],
  ["M9", 131.08, 74.335],
  ["M9", 131.08, 76.135],
  ["M9", 131.08, 77.935],
  ["M9", 131.08, 79.735],
  ["M9", 131.08, 81.535],
  ["M9", 131.08, 83.335],
  ["M9", 131.08, 85.135],
  ["M9", 155.08, 37.18],
  ["M9", 155.08, 38.98],
  ["M9", 155.08, 40.78],
  ["M9", 155.08, 42.58],
  ["M9", 155.08, 44.38],
  ["M9", 155.08, 46.18],
  ["M9", 155.08, 47.98],
  ["M9", 155.08, 49.78],
  ["M9", 161.08, 37.18],
  ["M9", 161.08, 38.98],
  ["M9", 161.08, 40.78],
  ["M9", 161.08, 42.58],
  ["M9", 161.08, 44.38],
  ["M9", 161.08, 46.18],
  ["M9", 161.08, 47.98],
  ["M9", 161.08, 49.78],
  ["M9", 167.08, 37.18],
  ["M9", 167.08, 38.98],
  ["M9", 167.08, 40.78],
  ["M9", 167.08, 42.58],
  ["M9", 167.08, 44.38],
  ["M9", 167.08, 46.18],
  ["M9", 167.08, 47.98],
  ["M9", 167.08, 49.78],
]
sources.VSS = [
  ["M9", 14.08, 1.971],
  ["M9", 14.08, 3.771],
  ["M9", 14.08, 5.571],
  ["M9", 14.08, 7.371],
  ["M9", 14.08, 9.171],
  ["M9", 14.08, 10.971],
  ["M9", 14.08, 12.771],
  ["M9", 14.08, 14.571],
  ["M9", 14.08, 72.535],
  ["M9", 14.08, 74.335],
  ["M9", 14.08, 76.135],
  ["M9", 14.08, 77.935],
  ["M9", 14.08, 79.735],
  ["M9", 14.08, 81.535],
  ["M9", 14.08, 83.335],
  ["M9", 14.08, 85.135],
  ["M9", 20.08, 1.971],
  ["M9", 20.08, 3.771],
  ["M9", 20.08, 5.571],
  ["M9", 20.08, 7.371],
  ["M9", 20.08, 9.171],
  ["M9", 20.08, 10.971],
  ["M9", 20.08, 12.771],
  ["M9", 20.08, 14.571],
  ["M9", 20.08, 72.535],
  ["M9", 20.08, 74.335],
  ["M9", 20.08, 76.135],
  ["M9", 20.08, 77.935],
  ["M9", 20.08, 79.735],
  ["M9", 20.08, 81.535],
  ["M9", 20.08, 83.335],
  ["M9", 20.08, 85.135],
  ["M9", 50.08, 37.18],
  ["M9", 50.08, 38.98],
  ["M9", 50.08, 40.78],
  ["M9", 50.08, 42.58],
  ["M9", 50.08, 44.38],
  ["M9", 50.08, 46.18],
  ["M9", 50.08, 47.98],
  ["M9", 50.08, 49.78],
  ["M9", 56.08, 37.18],
  ["M9", 56.08, 38.98],
  ["M9", 56.08, 40.78],
  ["M9", 56.08, 42.58],
  ["M9", 56.08, 44.38],
  ["M9", 56.08, 46.18],
  ["M9", 56.08, 47.98],
  ["M9", 56.08, 49.78],
  ["M9", 86.08, 1.971],
  ["M9", 86.08, 3.771],
  ["M9", 86.08, 5.571],
  ["M9", 86.08, 7.371],
  ["M9", 86.08, 9.171],
  ["M9", 86.08, 10.971],
  ["M9", 86.08, 12.771],
  ["M9", 86.08, 14.571],
  ["M9", 86.08, 72.535],
  ["M9", 86.08, 74.335],
  ["M9", 86.08, 76.135],
  ["M9", 86.08, 77.935],
  ["M9", 86.08, 79.735],
  ["M9", 86.08, 81.535],
  ["M9", 86.08, 83.335],
  ["M9", 86.08, 85.135],
  ["M9", 92.08, 1.971],
  ["M9", 92.08, 3.771],
  ["M9", 92.08, 5.571],
  ["M9", 92.08, 7.371],
  ["M9", 92.08, 9.171],
  ["M9", 92.08, 10.971],
  ["M9", 92.08, 12.771],
  ["M9", 92.08, 14.571],
  ["M9", 92.08, 72.535],
  ["M9", 92.08, 74.335],
  ["M9", 92.08, 76.135],
  ["M9", 92.08, 77.935],
  ["M9", 92.08, 79.735],
  ["M9", 92.08, 81.535],
  ["M9", 92.08, 83.335],
  ["M9", 92.08, 85.135],
  ["M9", 116.08, 37.18],
  ["M9", 116.08, 38.98],
  ["M9", 116.08, 40.78],
  ["M9", 116.08, 42.58],
  ["M9", 116.08, 44.38],
  ["M9", 116.08, 46.18],
  ["M9", 116.08, 47.98],
  ["M9", 116.08, 49.78],
  ["M9", 122.08, 37.18],
  ["M9", 122.08, 38.98],
  ["M9", 122.08, 40.78],
  ["M9", 122.08, 42.58],
  ["M9", 122.08, 44.38],
  ["M9", 122.08, 46.18],
  ["M9", 122.08, 47.98],
  ["M9", 122.08, 49.78],
  ["M9", 128.08, 37.18],
  ["M9", 128.08, 38.98],
  ["M9", 128.08, 40.78],
  ["M9", 128.08, 42.58],
  ["M9", 128.08, 44.38],
  ["M9", 128.08, 46.18],
  ["M9", 128.08, 47.98],
  ["M9", 128.08, 49.78],
  ["M9", 152.08, 1.971],
  ["M9", 152.08, 3.771],
  ["M9", 152.08, 5.571],
  ["M9", 152.08, 7.371],
  ["M9", 152.08, 9.171],
  ["M9", 152.08, 10.971],
  ["M9", 152.08, 12.771],
  ["M9", 152.08, 14.571],
  ["M9", 152.08, 72.535],
  ["M9", 152.08, 74.335],
  ["M9", 152.08, 76.135],
  ["M9", 152.08, 77.935],
  ["M9", 152.08, 79.735],
  ["M9", 152.08, 81.535],
  ["M9", 152.08, 83.335],
  ["M9", 152.08, 85.135],
  ["M9", 158.08, 1.971],
  ["M9", 158.08, 3.771],
  ["M9", 158.08, 5.571],
  ["M9", 158.08, 7.371],
  ["M9", 158.08, 9.171],
  ["M9", 158.08, 10.971],
  ["M9", 158.08, 12.771],
  ["M9", 158.08, 14.571],
  ["M9", 158.08, 72.535],
  ["M9", 158.08, 74.335],
  ["M9", 158.08, 76.135],
  ["M9", 158.08, 77.935],
  ["M9", 158.08, 79.735],
  ["M9", 158.08, 81.535],
  ["M9", 158.08, 83.335],
  ["M9", 158.08, 85.135],
  ["M9", 164.08, 1.971],
  ["M9", 164.08, 3.771],
  ["M9", 164.08, 5.571],
  ["M9", 164.08, 7.371],
  ["M9", 164.08, 9.171],
  ["M9", 164.08, 10.971],
  ["M9", 164.08, 12.771],
  ["M9", 164.08, 14.571],
  ["M9", 164.08, 72.535],
  ["M9", 164.08, 74.335],
  ["M9", 164.08, 76.135],
  ["M9", 164.08, 77.935],
  ["M9", 164.08, 79.735],
  ["M9", 164.08, 81.535],
  ["M9", 164.08, 83.335],
  ["M9", 164.08, 85.135],
]
