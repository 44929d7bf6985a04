# Bump feed points of the top's supply grid, written by scripts/bump_sources.py
# from the routed top's straps; regenerate with 'make bumps', do not edit.
# Each rail has bumps 40 um apart, the two rails' grids offset by half
# of that, and each bump feeds its M9 strap over the 16 um of its pad.
[power]
sources.VDD = [
  ["M9", 33.080, 12.000],
  ["M9", 33.080, 14.000],
  ["M9", 33.080, 16.000],
  ["M9", 33.080, 18.000],
  ["M9", 33.080, 20.000],
  ["M9", 33.080, 22.000],
  ["M9", 33.080, 24.000],
  ["M9", 33.080, 26.000],
  ["M9", 33.080, 28.000],
  ["M9", 33.080, 52.000],
  ["M9", 33.080, 54.000],
  ["M9", 33.080, 56.000],
  ["M9", 33.080, 58.000],
  ["M9", 33.080, 60.000],
  ["M9", 33.080, 62.000],
  ["M9", 33.080, 64.000],
  ["M9", 33.080, 66.000],
  ["M9", 33.080, 68.000],
  ["M9", 33.080, 92.000],
  ["M9", 33.080, 94.000],
  ["M9", 33.080, 96.000],
  ["M9", 33.080, 98.000],
  ["M9", 33.080, 100.000],
  ["M9", 33.080, 102.000],
  ["M9", 33.080, 104.000],
  ["M9", 33.080, 106.000],
  ["M9", 33.080, 108.000],
  ["M9", 33.080, 132.000],
  ["M9", 33.080, 134.000],
  ["M9", 33.080, 136.000],
  ["M9", 33.080, 138.000],
  ["M9", 33.080, 140.000],
  ["M9", 33.080, 142.000],
  ["M9", 33.080, 144.000],
  ["M9", 33.080, 146.000],
  ["M9", 33.080, 148.000],
  ["M9", 33.080, 172.000],
  ["M9", 33.080, 174.000],
  ["M9", 33.080, 176.000],
  ["M9", 33.080, 178.000],
  ["M9", 33.080, 180.000],
  ["M9", 33.080, 182.000],
  ["M9", 33.080, 184.000],
  ["M9", 33.080, 186.000],
  ["M9", 33.080, 188.000],
  ["M9", 33.080, 212.000],
  ["M9", 33.080, 214.000],
  ["M9", 33.080, 216.000],
  ["M9", 33.080, 218.000],
  ["M9", 33.080, 220.000],
  ["M9", 33.080, 222.000],
  ["M9", 33.080, 224.000],
  ["M9", 33.080, 226.000],
  ["M9", 33.080, 228.000],
  ["M9", 33.080, 252.000],
  ["M9", 33.080, 254.000],
  ["M9", 33.080, 256.000],
  ["M9", 33.080, 258.000],
  ["M9", 33.080, 260.000],
  ["M9", 33.080, 262.000],
  ["M9", 33.080, 264.000],
  ["M9", 33.080, 266.000],
  ["M9", 33.080, 268.000],
  ["M9", 73.080, 12.000],
  ["M9", 73.080, 14.000],
  ["M9", 73.080, 16.000],
  ["M9", 73.080, 18.000],
  ["M9", 73.080, 20.000],
  ["M9", 73.080, 22.000],
  ["M9", 73.080, 24.000],
  ["M9", 73.080, 26.000],
  ["M9", 73.080, 28.000],
  ["M9", 73.080, 52.000],
  ["M9", 73.080, 54.000],
  ["M9", 73.080, 56.000],
  ["M9", 73.080, 58.000],
  ["M9", 73.080, 60.000],
  ["M9", 73.080, 62.000],
  ["M9", 73.080, 64.000],
  ["M9", 73.080, 66.000],
  ["M9", 73.080, 68.000],
  ["M9", 73.080, 92.000],
  ["M9", 73.080, 94.000],
  ["M9", 73.080, 96.000],
  ["M9", 73.080, 98.000],
  ["M9", 73.080, 100.000],
  ["M9", 73.080, 102.000],
  ["M9", 73.080, 104.000],
  ["M9", 73.080, 106.000],
  ["M9", 73.080, 108.000],
  ["M9", 73.080, 132.000],
  ["M9", 73.080, 134.000],
  ["M9", 73.080, 136.000],
  ["M9", 73.080, 138.000],
  ["M9", 73.080, 140.000],
  ["M9", 73.080, 142.000],
  ["M9", 73.080, 144.000],
  ["M9", 73.080, 146.000],
  ["M9", 73.080, 148.000],
  ["M9", 73.080, 172.000],
  ["M9", 73.080, 174.000],
  ["M9", 73.080, 176.000],
  ["M9", 73.080, 178.000],
  ["M9", 73.080, 180.000],
  ["M9", 73.080, 182.000],
  ["M9", 73.080, 184.000],
  ["M9", 73.080, 186.000],
  ["M9", 73.080, 188.000],
  ["M9", 73.080, 212.000],
  ["M9", 73.080, 214.000],
  ["M9", 73.080, 216.000],
  ["M9", 73.080, 218.000],
  ["M9", 73.080, 220.000],
  ["M9", 73.080, 222.000],
  ["M9", 73.080, 224.000],
  ["M9", 73.080, 226.000],
  ["M9", 73.080, 228.000],
  ["M9", 73.080, 252.000],
  ["M9", 73.080, 254.000],
  ["M9", 73.080, 256.000],
  ["M9", 73.080, 258.000],
  ["M9", 73.080, 260.000],
  ["M9", 73.080, 262.000],
  ["M9", 73.080, 264.000],
  ["M9", 73.080, 266.000],
  ["M9", 73.080, 268.000],
  ["M9", 113.080, 12.000],
  ["M9", 113.080, 14.000],
  ["M9", 113.080, 16.000],
  ["M9", 113.080, 18.000],
  ["M9", 113.080, 20.000],
  ["M9", 113.080, 22.000],
  ["M9", 113.080, 24.000],
  ["M9", 113.080, 26.000],
  ["M9", 113.080, 28.000],
  ["M9", 113.080, 52.000],
  ["M9", 113.080, 54.000],
  ["M9", 113.080, 56.000],
  ["M9", 113.080, 58.000],
  ["M9", 113.080, 60.000],
  ["M9", 113.080, 62.000],
  ["M9", 113.080, 64.000],
  ["M9", 113.080, 66.000],
  ["M9", 113.080, 68.000],
  ["M9", 113.080, 92.000],
  ["M9", 113.080, 94.000],
  ["M9", 113.080, 96.000],
  ["M9", 113.080, 98.000],
  ["M9", 113.080, 100.000],
  ["M9", 113.080, 102.000],
  ["M9", 113.080, 104.000],
  ["M9", 113.080, 106.000],
  ["M9", 113.080, 108.000],
  ["M9", 113.080, 132.000],
  ["M9", 113.080, 134.000],
  ["M9", 113.080, 136.000],
  ["M9", 113.080, 138.000],
  ["M9", 113.080, 140.000],
  ["M9", 113.080, 142.000],
  ["M9", 113.080, 144.000],
  ["M9", 113.080, 146.000],
  ["M9", 113.080, 148.000],
  ["M9", 113.080, 172.000],
  ["M9", 113.080, 174.000],
  ["M9", 113.080, 176.000],
  ["M9", 113.080, 178.000],
  ["M9", 113.080, 180.000],
  ["M9", 113.080, 182.000],
  ["M9", 113.080, 184.000],
  ["M9", 113.080, 186.000],
  ["M9", 113.080, 188.000],
  ["M9", 113.080, 212.000],
  ["M9", 113.080, 214.000],
  ["M9", 113.080, 216.000],
  ["M9", 113.080, 218.000],
  ["M9", 113.080, 220.000],
  ["M9", 113.080, 222.000],
  ["M9", 113.080, 224.000],
  ["M9", 113.080, 226.000],
  ["M9", 113.080, 228.000],
  ["M9", 113.080, 252.000],
  ["M9", 113.080, 254.000],
  ["M9", 113.080, 256.000],
  ["M9", 113.080, 258.000],
  ["M9", 113.080, 260.000],
  ["M9", 113.080, 262.000],
  ["M9", 113.080, 264.000],
  ["M9", 113.080, 266.000],
  ["M9", 113.080, 268.000],
  ["M9", 153.080, 12.000],
  ["M9", 153.080, 14.000],
  ["M9", 153.080, 16.000],
  ["M9", 153.080, 18.000],
  ["M9", 153.080, 20.000],
  ["M9", 153.080, 22.000],
  ["M9", 153.080, 24.000],
  ["M9", 153.080, 26.000],
  ["M9", 153.080, 28.000],
  ["M9", 153.080, 52.000],
  ["M9", 153.080, 54.000],
  ["M9", 153.080, 56.000],
  ["M9", 153.080, 58.000],
  ["M9", 153.080, 60.000],
  ["M9", 153.080, 62.000],
  ["M9", 153.080, 64.000],
  ["M9", 153.080, 66.000],
  ["M9", 153.080, 68.000],
  ["M9", 153.080, 92.000],
  ["M9", 153.080, 94.000],
  ["M9", 153.080, 96.000],
  ["M9", 153.080, 98.000],
  ["M9", 153.080, 100.000],
  ["M9", 153.080, 102.000],
  ["M9", 153.080, 104.000],
  ["M9", 153.080, 106.000],
  ["M9", 153.080, 108.000],
  ["M9", 153.080, 132.000],
  ["M9", 153.080, 134.000],
  ["M9", 153.080, 136.000],
  ["M9", 153.080, 138.000],
  ["M9", 153.080, 140.000],
  ["M9", 153.080, 142.000],
  ["M9", 153.080, 144.000],
  ["M9", 153.080, 146.000],
  ["M9", 153.080, 148.000],
  ["M9", 153.080, 172.000],
  ["M9", 153.080, 174.000],
  ["M9", 153.080, 176.000],
  ["M9", 153.080, 178.000],
  ["M9", 153.080, 180.000],
  ["M9", 153.080, 182.000],
  ["M9", 153.080, 184.000],
  ["M9", 153.080, 186.000],
  ["M9", 153.080, 188.000],
  ["M9", 153.080, 212.000],
  ["M9", 153.080, 214.000],
  ["M9", 153.080, 216.000],
  ["M9", 153.080, 218.000],
  ["M9", 153.080, 220.000],
  ["M9", 153.080, 222.000],
  ["M9", 153.080, 224.000],
  ["M9", 153.080, 226.000],
  ["M9", 153.080, 228.000],
  ["M9", 153.080, 252.000],
  ["M9", 153.080, 254.000],
  ["M9", 153.080, 256.000],
  ["M9", 153.080, 258.000],
  ["M9", 153.080, 260.000],
  ["M9", 153.080, 262.000],
  ["M9", 153.080, 264.000],
  ["M9", 153.080, 266.000],
  ["M9", 153.080, 268.000],
  ["M9", 193.080, 12.000],
  ["M9", 193.080, 14.000],
  ["M9", 193.080, 16.000],
  ["M9", 193.080, 18.000],
  ["M9", 193.080, 20.000],
  ["M9", 193.080, 22.000],
  ["M9", 193.080, 24.000],
  ["M9", 193.080, 26.000],
  ["M9", 193.080, 28.000],
  ["M9", 193.080, 52.000],
  ["M9", 193.080, 54.000],
  ["M9", 193.080, 56.000],
  ["M9", 193.080, 58.000],
  ["M9", 193.080, 60.000],
  ["M9", 193.080, 62.000],
  ["M9", 193.080, 64.000],
  ["M9", 193.080, 66.000],
  ["M9", 193.080, 68.000],
  ["M9", 193.080, 92.000],
  ["M9", 193.080, 94.000],
  ["M9", 193.080, 96.000],
  ["M9", 193.080, 98.000],
  ["M9", 193.080, 100.000],
  ["M9", 193.080, 102.000],
  ["M9", 193.080, 104.000],
  ["M9", 193.080, 106.000],
  ["M9", 193.080, 108.000],
  ["M9", 193.080, 132.000],
  ["M9", 193.080, 134.000],
  ["M9", 193.080, 136.000],
  ["M9", 193.080, 138.000],
  ["M9", 193.080, 140.000],
  ["M9", 193.080, 142.000],
  ["M9", 193.080, 144.000],
  ["M9", 193.080, 146.000],
  ["M9", 193.080, 148.000],
  ["M9", 193.080, 172.000],
  ["M9", 193.080, 174.000],
  ["M9", 193.080, 176.000],
  ["M9", 193.080, 178.000],
  ["M9", 193.080, 180.000],
  ["M9", 193.080, 182.000],
  ["M9", 193.080, 184.000],
  ["M9", 193.080, 186.000],
  ["M9", 193.080, 188.000],
  ["M9", 193.080, 212.000],
  ["M9", 193.080, 214.000],
  ["M9", 193.080, 216.000],
  ["M9", 193.080, 218.000],
  ["M9", 193.080, 220.000],
  ["M9", 193.080, 222.000],
  ["M9", 193.080, 224.000],
  ["M9", 193.080, 226.000],
  ["M9", 193.080, 228.000],
  ["M9", 193.080, 252.000],
  ["M9", 193.080, 254.000],
  ["M9", 193.080, 256.000],
  ["M9", 193.080, 258.000],
  ["M9", 193.080, 260.000],
  ["M9", 193.080, 262.000],
  ["M9", 193.080, 264.000],
  ["M9", 193.080, 266.000],
  ["M9", 193.080, 268.000],
  ["M9", 233.080, 12.000],
  ["M9", 233.080, 14.000],
  ["M9", 233.080, 16.000],
  ["M9", 233.080, 18.000],
  ["M9", 233.080, 20.000],
  ["M9", 233.080, 22.000],
  ["M9", 233.080, 24.000],
  ["M9", 233.080, 26.000],
  ["M9", 233.080, 28.000],
  ["M9", 233.080, 52.000],
  ["M9", 233.080, 54.000],
  ["M9", 233.080, 56.000],
  ["M9", 233.080, 58.000],
  ["M9", 233.080, 60.000],
  ["M9", 233.080, 62.000],
  ["M9", 233.080, 64.000],
  ["M9", 233.080, 66.000],
  ["M9", 233.080, 68.000],
  ["M9", 233.080, 92.000],
  ["M9", 233.080, 94.000],
  ["M9", 233.080, 96.000],
  ["M9", 233.080, 98.000],
  ["M9", 233.080, 100.000],
  ["M9", 233.080, 102.000],
  ["M9", 233.080, 104.000],
  ["M9", 233.080, 106.000],
  ["M9", 233.080, 108.000],
  ["M9", 233.080, 132.000],
  ["M9", 233.080, 134.000],
  ["M9", 233.080, 136.000],
  ["M9", 233.080, 138.000],
  ["M9", 233.080, 140.000],
  ["M9", 233.080, 142.000],
  ["M9", 233.080, 144.000],
  ["M9", 233.080, 146.000],
  ["M9", 233.080, 148.000],
  ["M9", 233.080, 172.000],
  ["M9", 233.080, 174.000],
  ["M9", 233.080, 176.000],
  ["M9", 233.080, 178.000],
  ["M9", 233.080, 180.000],
  ["M9", 233.080, 182.000],
  ["M9", 233.080, 184.000],
  ["M9", 233.080, 186.000],
  ["M9", 233.080, 188.000],
  ["M9", 233.080, 212.000],
  ["M9", 233.080, 214.000],
  ["M9", 233.080, 216.000],
  ["M9", 233.080, 218.000],
  ["M9", 233.080, 220.000],
  ["M9", 233.080, 222.000],
  ["M9", 233.080, 224.000],
  ["M9", 233.080, 226.000],
  ["M9", 233.080, 228.000],
  ["M9", 233.080, 252.000],
  ["M9", 233.080, 254.000],
  ["M9", 233.080, 256.000],
  ["M9", 233.080, 258.000],
  ["M9", 233.080, 260.000],
  ["M9", 233.080, 262.000],
  ["M9", 233.080, 264.000],
  ["M9", 233.080, 266.000],
  ["M9", 233.080, 268.000],
  ["M9", 273.080, 12.000],
  ["M9", 273.080, 14.000],
  ["M9", 273.080, 16.000],
  ["M9", 273.080, 18.000],
  ["M9", 273.080, 20.000],
  ["M9", 273.080, 22.000],
  ["M9", 273.080, 24.000],
  ["M9", 273.080, 26.000],
  ["M9", 273.080, 28.000],
  ["M9", 273.080, 52.000],
  ["M9", 273.080, 54.000],
  ["M9", 273.080, 56.000],
  ["M9", 273.080, 58.000],
  ["M9", 273.080, 60.000],
  ["M9", 273.080, 62.000],
  ["M9", 273.080, 64.000],
  ["M9", 273.080, 66.000],
  ["M9", 273.080, 68.000],
  ["M9", 273.080, 92.000],
  ["M9", 273.080, 94.000],
  ["M9", 273.080, 96.000],
  ["M9", 273.080, 98.000],
  ["M9", 273.080, 100.000],
  ["M9", 273.080, 102.000],
  ["M9", 273.080, 104.000],
  ["M9", 273.080, 106.000],
  ["M9", 273.080, 108.000],
  ["M9", 273.080, 132.000],
  ["M9", 273.080, 134.000],
  ["M9", 273.080, 136.000],
  ["M9", 273.080, 138.000],
  ["M9", 273.080, 140.000],
  ["M9", 273.080, 142.000],
  ["M9", 273.080, 144.000],
  ["M9", 273.080, 146.000],
  ["M9", 273.080, 148.000],
  ["M9", 273.080, 172.000],
  ["M9", 273.080, 174.000],
  ["M9", 273.080, 176.000],
  ["M9", 273.080, 178.000],
  ["M9", 273.080, 180.000],
  ["M9", 273.080, 182.000],
  ["M9", 273.080, 184.000],
  ["M9", 273.080, 186.000],
  ["M9", 273.080, 188.000],
  ["M9", 273.080, 212.000],
  ["M9", 273.080, 214.000],
  ["M9", 273.080, 216.000],
  ["M9", 273.080, 218.000],
  ["M9", 273.080, 220.000],
  ["M9", 273.080, 222.000],
  ["M9", 273.080, 224.000],
  ["M9", 273.080, 226.000],
  ["M9", 273.080, 228.000],
  ["M9", 273.080, 252.000],
  ["M9", 273.080, 254.000],
  ["M9", 273.080, 256.000],
  ["M9", 273.080, 258.000],
  ["M9", 273.080, 260.000],
  ["M9", 273.080, 262.000],
  ["M9", 273.080, 264.000],
  ["M9", 273.080, 266.000],
  ["M9", 273.080, 268.000],
  ["M9", 313.080, 12.000],
  ["M9", 313.080, 14.000],
  ["M9", 313.080, 16.000],
  ["M9", 313.080, 18.000],
  ["M9", 313.080, 20.000],
  ["M9", 313.080, 22.000],
  ["M9", 313.080, 24.000],
  ["M9", 313.080, 26.000],
  ["M9", 313.080, 28.000],
  ["M9", 313.080, 52.000],
  ["M9", 313.080, 54.000],
  ["M9", 313.080, 56.000],
  ["M9", 313.080, 58.000],
  ["M9", 313.080, 60.000],
  ["M9", 313.080, 62.000],
  ["M9", 313.080, 64.000],
  ["M9", 313.080, 66.000],
  ["M9", 313.080, 68.000],
  ["M9", 313.080, 92.000],
  ["M9", 313.080, 94.000],
  ["M9", 313.080, 96.000],
  ["M9", 313.080, 98.000],
  ["M9", 313.080, 100.000],
  ["M9", 313.080, 102.000],
  ["M9", 313.080, 104.000],
  ["M9", 313.080, 106.000],
  ["M9", 313.080, 108.000],
  ["M9", 313.080, 132.000],
  ["M9", 313.080, 134.000],
  ["M9", 313.080, 136.000],
  ["M9", 313.080, 138.000],
  ["M9", 313.080, 140.000],
  ["M9", 313.080, 142.000],
  ["M9", 313.080, 144.000],
  ["M9", 313.080, 146.000],
  ["M9", 313.080, 148.000],
  ["M9", 313.080, 172.000],
  ["M9", 313.080, 174.000],
  ["M9", 313.080, 176.000],
  ["M9", 313.080, 178.000],
  ["M9", 313.080, 180.000],
  ["M9", 313.080, 182.000],
  ["M9", 313.080, 184.000],
  ["M9", 313.080, 186.000],
  ["M9", 313.080, 188.000],
  ["M9", 313.080, 212.000],
  ["M9", 313.080, 214.000],
  ["M9", 313.080, 216.000],
  ["M9", 313.080, 218.000],
  ["M9", 313.080, 220.000],
  ["M9", 313.080, 222.000],
  ["M9", 313.080, 224.000],
  ["M9", 313.080, 226.000],
  ["M9", 313.080, 228.000],
  ["M9", 313.080, 252.000],
  ["M9", 313.080, 254.000],
  ["M9", 313.080, 256.000],
  ["M9", 313.080, 258.000],
  ["M9", 313.080, 260.000],
  ["M9", 313.080, 262.000],
  ["M9", 313.080, 264.000],
  ["M9", 313.080, 266.000],
  ["M9", 313.080, 268.000],
  ["M9", 353.080, 12.000],
  ["M9", 353.080, 14.000],
  ["M9", 353.080, 16.000],
  ["M9", 353.080, 18.000],
  ["M9", 353.080, 20.000],
  ["M9", 353.080, 22.000],
  ["M9", 353.080, 24.000],
  ["M9", 353.080, 26.000],
  ["M9", 353.080, 28.000],
  ["M9", 353.080, 52.000],
  ["M9", 353.080, 54.000],
  ["M9", 353.080, 56.000],
  ["M9", 353.080, 58.000],
  ["M9", 353.080, 60.000],
  ["M9", 353.080, 62.000],
  ["M9", 353.080, 64.000],
  ["M9", 353.080, 66.000],
  ["M9", 353.080, 68.000],
  ["M9", 353.080, 92.000],
  ["M9", 353.080, 94.000],
  ["M9", 353.080, 96.000],
  ["M9", 353.080, 98.000],
  ["M9", 353.080, 100.000],
  ["M9", 353.080, 102.000],
  ["M9", 353.080, 104.000],
  ["M9", 353.080, 106.000],
  ["M9", 353.080, 108.000],
  ["M9", 353.080, 132.000],
  ["M9", 353.080, 134.000],
  ["M9", 353.080, 136.000],
  ["M9", 353.080, 138.000],
  ["M9", 353.080, 140.000],
  ["M9", 353.080, 142.000],
  ["M9", 353.080, 144.000],
  ["M9", 353.080, 146.000],
  ["M9", 353.080, 148.000],
  ["M9", 353.080, 172.000],
  ["M9", 353.080, 174.000],
  ["M9", 353.080, 176.000],
  ["M9", 353.080, 178.000],
  ["M9", 353.080, 180.000],
  ["M9", 353.080, 182.000],
  ["M9", 353.080, 184.000],
  ["M9", 353.080, 186.000],
  ["M9", 353.080, 188.000],
  ["M9", 353.080, 212.000],
  ["M9", 353.080, 214.000],
  ["M9", 353.080, 216.000],
  ["M9", 353.080, 218.000],
  ["M9", 353.080, 220.000],
  ["M9", 353.080, 222.000],
  ["M9", 353.080, 224.000],
  ["M9", 353.080, 226.000],
  ["M9", 353.080, 228.000],
  ["M9", 353.080, 252.000],
  ["M9", 353.080, 254.000],
  ["M9", 353.080, 256.000],
  ["M9", 353.080, 258.000],
  ["M9", 353.080, 260.000],
  ["M9", 353.080, 262.000],
  ["M9", 353.080, 264.000],
  ["M9", 353.080, 266.000],
  ["M9", 353.080, 268.000],
  ["M9", 393.080, 12.000],
  ["M9", 393.080, 14.000],
  ["M9", 393.080, 16.000],
  ["M9", 393.080, 18.000],
  ["M9", 393.080, 20.000],
  ["M9", 393.080, 22.000],
  ["M9", 393.080, 24.000],
  ["M9", 393.080, 26.000],
  ["M9", 393.080, 28.000],
  ["M9", 393.080, 52.000],
  ["M9", 393.080, 54.000],
  ["M9", 393.080, 56.000],
  ["M9", 393.080, 58.000],
  ["M9", 393.080, 60.000],
  ["M9", 393.080, 62.000],
  ["M9", 393.080, 64.000],
  ["M9", 393.080, 66.000],
  ["M9", 393.080, 68.000],
  ["M9", 393.080, 92.000],
  ["M9", 393.080, 94.000],
  ["M9", 393.080, 96.000],
  ["M9", 393.080, 98.000],
  ["M9", 393.080, 100.000],
  ["M9", 393.080, 102.000],
  ["M9", 393.080, 104.000],
  ["M9", 393.080, 106.000],
  ["M9", 393.080, 108.000],
  ["M9", 393.080, 132.000],
  ["M9", 393.080, 134.000],
  ["M9", 393.080, 136.000],
  ["M9", 393.080, 138.000],
  ["M9", 393.080, 140.000],
  ["M9", 393.080, 142.000],
  ["M9", 393.080, 144.000],
  ["M9", 393.080, 146.000],
  ["M9", 393.080, 148.000],
  ["M9", 393.080, 172.000],
  ["M9", 393.080, 174.000],
  ["M9", 393.080, 176.000],
  ["M9", 393.080, 178.000],
  ["M9", 393.080, 180.000],
  ["M9", 393.080, 182.000],
  ["M9", 393.080, 184.000],
  ["M9", 393.080, 186.000],
  ["M9", 393.080, 188.000],
  ["M9", 393.080, 212.000],
  ["M9", 393.080, 214.000],
  ["M9", 393.080, 216.000],
  ["M9", 393.080, 218.000],
  ["M9", 393.080, 220.000],
  ["M9", 393.080, 222.000],
  ["M9", 393.080, 224.000],
  ["M9", 393.080, 226.000],
  ["M9", 393.080, 228.000],
  ["M9", 393.080, 252.000],
  ["M9", 393.080, 254.000],
  ["M9", 393.080, 256.000],
  ["M9", 393.080, 258.000],
  ["M9", 393.080, 260.000],
  ["M9", 393.080, 262.000],
  ["M9", 393.080, 264.000],
  ["M9", 393.080, 266.000],
  ["M9", 393.080, 268.000],
  ["M9", 433.080, 12.000],
  ["M9", 433.080, 14.000],
  ["M9", 433.080, 16.000],
  ["M9", 433.080, 18.000],
  ["M9", 433.080, 20.000],
  ["M9", 433.080, 22.000],
  ["M9", 433.080, 24.000],
  ["M9", 433.080, 26.000],
  ["M9", 433.080, 28.000],
  ["M9", 433.080, 52.000],
  ["M9", 433.080, 54.000],
  ["M9", 433.080, 56.000],
  ["M9", 433.080, 58.000],
  ["M9", 433.080, 60.000],
  ["M9", 433.080, 62.000],
  ["M9", 433.080, 64.000],
  ["M9", 433.080, 66.000],
  ["M9", 433.080, 68.000],
  ["M9", 433.080, 92.000],
  ["M9", 433.080, 94.000],
  ["M9", 433.080, 96.000],
  ["M9", 433.080, 98.000],
  ["M9", 433.080, 100.000],
  ["M9", 433.080, 102.000],
  ["M9", 433.080, 104.000],
  ["M9", 433.080, 106.000],
  ["M9", 433.080, 108.000],
  ["M9", 433.080, 132.000],
  ["M9", 433.080, 134.000],
  ["M9", 433.080, 136.000],
  ["M9", 433.080, 138.000],
  ["M9", 433.080, 140.000],
  ["M9", 433.080, 142.000],
  ["M9", 433.080, 144.000],
  ["M9", 433.080, 146.000],
  ["M9", 433.080, 148.000],
  ["M9", 433.080, 172.000],
  ["M9", 433.080, 174.000],
  ["M9", 433.080, 176.000],
  ["M9", 433.080, 178.000],
  ["M9", 433.080, 180.000],
  ["M9", 433.080, 182.000],
  ["M9", 433.080, 184.000],
  ["M9", 433.080, 186.000],
  ["M9", 433.080, 188.000],
  ["M9", 433.080, 212.000],
  ["M9", 433.080, 214.000],
  ["M9", 433.080, 216.000],
  ["M9", 433.080, 218.000],
  ["M9", 433.080, 220.000],
  ["M9", 433.080, 222.000],
  ["M9", 433.080, 224.000],
  ["M9", 433.080, 226.000],
  ["M9", 433.080, 228.000],
  ["M9", 433.080, 252.000],
  ["M9", 433.080, 254.000],
  ["M9", 433.080, 256.000],
  ["M9", 433.080, 258.000],
  ["M9", 433.080, 260.000],
  ["M9", 433.080, 262.000],
  ["M9", 433.080, 264.000],
  ["M9", 433.080, 266.000],
  ["M9", 433.080, 268.000],
  ["M9", 473.080, 12.000],
  ["M9", 473.080, 14.000],
  ["M9", 473.080, 16.000],
  ["M9", 473.080, 18.000],
  ["M9", 473.080, 20.000],
  ["M9", 473.080, 22.000],
  ["M9", 473.080, 24.000],
  ["M9", 473.080, 26.000],
  ["M9", 473.080, 28.000],
  ["M9", 473.080, 52.000],
  ["M9", 473.080, 54.000],
  ["M9", 473.080, 56.000],
  ["M9", 473.080, 58.000],
  ["M9", 473.080, 60.000],
  ["M9", 473.080, 62.000],
  ["M9", 473.080, 64.000],
  ["M9", 473.080, 66.000],
  ["M9", 473.080, 68.000],
  ["M9", 473.080, 92.000],
  ["M9", 473.080, 94.000],
  ["M9", 473.080, 96.000],
  ["M9", 473.080, 98.000],
  ["M9", 473.080, 100.000],
  ["M9", 473.080, 102.000],
  ["M9", 473.080, 104.000],
  ["M9", 473.080, 106.000],
  ["M9", 473.080, 108.000],
  ["M9", 473.080, 132.000],
  ["M9", 473.080, 134.000],
  ["M9", 473.080, 136.000],
  ["M9", 473.080, 138.000],
  ["M9", 473.080, 140.000],
  ["M9", 473.080, 142.000],
  ["M9", 473.080, 144.000],
  ["M9", 473.080, 146.000],
  ["M9", 473.080, 148.000],
  ["M9", 473.080, 172.000],
  ["M9", 473.080, 174.000],
  ["M9", 473.080, 176.000],
  ["M9", 473.080, 178.000],
  ["M9", 473.080, 180.000],
  ["M9", 473.080, 182.000],
  ["M9", 473.080, 184.000],
  ["M9", 473.080, 186.000],
  ["M9", 473.080, 188.000],
  ["M9", 473.080, 212.000],
  ["M9", 473.080, 214.000],
  ["M9", 473.080, 216.000],
  ["M9", 473.080, 218.000],
  ["M9", 473.080, 220.000],
  ["M9", 473.080, 222.000],
  ["M9", 473.080, 224.000],
  ["M9", 473.080, 226.000],
  ["M9", 473.080, 228.000],
  ["M9", 473.080, 252.000],
  ["M9", 473.080, 254.000],
  ["M9", 473.080, 256.000],
  ["M9", 473.080, 258.000],
  ["M9", 473.080, 260.000],
  ["M9", 473.080, 262.000],
  ["M9", 473.080, 264.000],
  ["M9", 473.080, 266.000],
  ["M9", 473.080, 268.000],
  ["M9", 513.080, 12.000],
  ["M9", 513.080, 14.000],
  ["M9", 513.080, 16.000],
  ["M9", 513.080, 18.000],
  ["M9", 513.080, 20.000],
  ["M9", 513.080, 22.000],
  ["M9", 513.080, 24.000],
  ["M9", 513.080, 26.000],
  ["M9", 513.080, 28.000],
  ["M9", 513.080, 52.000],
  ["M9", 513.080, 54.000],
  ["M9", 513.080, 56.000],
  ["M9", 513.080, 58.000],
  ["M9", 513.080, 60.000],
  ["M9", 513.080, 62.000],
  ["M9", 513.080, 64.000],
  ["M9", 513.080, 66.000],
  ["M9", 513.080, 68.000],
  ["M9", 513.080, 92.000],
  ["M9", 513.080, 94.000],
  ["M9", 513.080, 96.000],
  ["M9", 513.080, 98.000],
  ["M9", 513.080, 100.000],
  ["M9", 513.080, 102.000],
  ["M9", 513.080, 104.000],
  ["M9", 513.080, 106.000],
  ["M9", 513.080, 108.000],
  ["M9", 513.080, 132.000],
  ["M9", 513.080, 134.000],
  ["M9", 513.080, 136.000],
  ["M9", 513.080, 138.000],
  ["M9", 513.080, 140.000],
  ["M9", 513.080, 142.000],
  ["M9", 513.080, 144.000],
  ["M9", 513.080, 146.000],
  ["M9", 513.080, 148.000],
  ["M9", 513.080, 172.000],
  ["M9", 513.080, 174.000],
  ["M9", 513.080, 176.000],
  ["M9", 513.080, 178.000],
  ["M9", 513.080, 180.000],
  ["M9", 513.080, 182.000],
  ["M9", 513.080, 184.000],
  ["M9", 513.080, 186.000],
  ["M9", 513.080, 188.000],
  ["M9", 513.080, 212.000],
  ["M9", 513.080, 214.000],
  ["M9", 513.080, 216.000],
  ["M9", 513.080, 218.000],
  ["M9", 513.080, 220.000],
  ["M9", 513.080, 222.000],
  ["M9", 513.080, 224.000],
  ["M9", 513.080, 226.000],
  ["M9", 513.080, 228.000],
  ["M9", 513.080, 252.000],
  ["M9", 513.080, 254.000],
  ["M9", 513.080, 256.000],
  ["M9", 513.080, 258.000],
  ["M9", 513.080, 260.000],
  ["M9", 513.080, 262.000],
  ["M9", 513.080, 264.000],
  ["M9", 513.080, 266.000],
  ["M9", 513.080, 268.000],
  ["M9", 553.080, 12.000],
  ["M9", 553.080, 14.000],
  ["M9", 553.080, 16.000],
  ["M9", 553.080, 18.000],
  ["M9", 553.080, 20.000],
  ["M9", 553.080, 22.000],
  ["M9", 553.080, 24.000],
  ["M9", 553.080, 26.000],
  ["M9", 553.080, 28.000],
  ["M9", 553.080, 52.000],
  ["M9", 553.080, 54.000],
  ["M9", 553.080, 56.000],
  ["M9", 553.080, 58.000],
  ["M9", 553.080, 60.000],
  ["M9", 553.080, 62.000],
  ["M9", 553.080, 64.000],
  ["M9", 553.080, 66.000],
  ["M9", 553.080, 68.000],
  ["M9", 553.080, 92.000],
  ["M9", 553.080, 94.000],
  ["M9", 553.080, 96.000],
  ["M9", 553.080, 98.000],
  ["M9", 553.080, 100.000],
  ["M9", 553.080, 102.000],
  ["M9", 553.080, 104.000],
  ["M9", 553.080, 106.000],
  ["M9", 553.080, 108.000],
  ["M9", 553.080, 132.000],
  ["M9", 553.080, 134.000],
  ["M9", 553.080, 136.000],
  ["M9", 553.080, 138.000],
  ["M9", 553.080, 140.000],
  ["M9", 553.080, 142.000],
  ["M9", 553.080, 144.000],
  ["M9", 553.080, 146.000],
  ["M9", 553.080, 148.000],
  ["M9", 553.080, 172.000],
  ["M9", 553.080, 174.000],
  ["M9", 553.080, 176.000],
  ["M9", 553.080, 178.000],
  ["M9", 553.080, 180.000],
  ["M9", 553.080, 182.000],
  ["M9", 553.080, 184.000],
  ["M9", 553.080, 186.000],
  ["M9", 553.080, 188.000],
  ["M9", 553.080, 212.000],
  ["M9", 553.080, 214.000],
  ["M9", 553.080, 216.000],
  ["M9", 553.080, 218.000],
  ["M9", 553.080, 220.000],
  ["M9", 553.080, 222.000],
  ["M9", 553.080, 224.000],
  ["M9", 553.080, 226.000],
  ["M9", 553.080, 228.000],
  ["M9", 553.080, 252.000],
  ["M9", 553.080, 254.000],
  ["M9", 553.080, 256.000],
  ["M9", 553.080, 258.000],
  ["M9", 553.080, 260.000],
  ["M9", 553.080, 262.000],
  ["M9", 553.080, 264.000],
  ["M9", 553.080, 266.000],
  ["M9", 553.080, 268.000],
]
sources.VSS = [
  ["M9", 43.080, 32.000],
  ["M9", 43.080, 34.000],
  ["M9", 43.080, 36.000],
  ["M9", 43.080, 38.000],
  ["M9", 43.080, 40.000],
  ["M9", 43.080, 42.000],
  ["M9", 43.080, 44.000],
  ["M9", 43.080, 46.000],
  ["M9", 43.080, 48.000],
  ["M9", 43.080, 72.000],
  ["M9", 43.080, 74.000],
  ["M9", 43.080, 76.000],
  ["M9", 43.080, 78.000],
  ["M9", 43.080, 80.000],
  ["M9", 43.080, 82.000],
  ["M9", 43.080, 84.000],
  ["M9", 43.080, 86.000],
  ["M9", 43.080, 88.000],
  ["M9", 43.080, 112.000],
  ["M9", 43.080, 114.000],
  ["M9", 43.080, 116.000],
  ["M9", 43.080, 118.000],
  ["M9", 43.080, 120.000],
  ["M9", 43.080, 122.000],
  ["M9", 43.080, 124.000],
  ["M9", 43.080, 126.000],
  ["M9", 43.080, 128.000],
  ["M9", 43.080, 152.000],
  ["M9", 43.080, 154.000],
  ["M9", 43.080, 156.000],
  ["M9", 43.080, 158.000],
  ["M9", 43.080, 160.000],
  ["M9", 43.080, 162.000],
  ["M9", 43.080, 164.000],
  ["M9", 43.080, 166.000],
  ["M9", 43.080, 168.000],
  ["M9", 43.080, 192.000],
  ["M9", 43.080, 194.000],
  ["M9", 43.080, 196.000],
  ["M9", 43.080, 198.000],
  ["M9", 43.080, 200.000],
  ["M9", 43.080, 202.000],
  ["M9", 43.080, 204.000],
  ["M9", 43.080, 206.000],
  ["M9", 43.080, 208.000],
  ["M9", 43.080, 232.000],
  ["M9", 43.080, 234.000],
  ["M9", 43.080, 236.000],
  ["M9", 43.080, 238.000],
  ["M9", 43.080, 240.000],
  ["M9", 43.080, 242.000],
  ["M9", 43.080, 244.000],
  ["M9", 43.080, 246.000],
  ["M9", 43.080, 248.000],
  ["M9", 43.080, 272.000],
  ["M9", 43.080, 274.000],
  ["M9", 43.080, 276.000],
  ["M9", 43.080, 278.000],
  ["M9", 43.080, 280.000],
  ["M9", 43.080, 282.000],
  ["M9", 43.080, 284.000],
  ["M9", 43.080, 286.000],
  ["M9", 43.080, 288.000],
  ["M9", 83.080, 32.000],
  ["M9", 83.080, 34.000],
  ["M9", 83.080, 36.000],
  ["M9", 83.080, 38.000],
  ["M9", 83.080, 40.000],
  ["M9", 83.080, 42.000],
  ["M9", 83.080, 44.000],
  ["M9", 83.080, 46.000],
  ["M9", 83.080, 48.000],
  ["M9", 83.080, 72.000],
  ["M9", 83.080, 74.000],
  ["M9", 83.080, 76.000],
  ["M9", 83.080, 78.000],
  ["M9", 83.080, 80.000],
  ["M9", 83.080, 82.000],
  ["M9", 83.080, 84.000],
  ["M9", 83.080, 86.000],
  ["M9", 83.080, 88.000],
  ["M9", 83.080, 112.000],
  ["M9", 83.080, 114.000],
  ["M9", 83.080, 116.000],
  ["M9", 83.080, 118.000],
  ["M9", 83.080, 120.000],
  ["M9", 83.080, 122.000],
  ["M9", 83.080, 124.000],
  ["M9", 83.080, 126.000],
  ["M9", 83.080, 128.000],
  ["M9", 83.080, 152.000],
  ["M9", 83.080, 154.000],
  ["M9", 83.080, 156.000],
  ["M9", 83.080, 158.000],
  ["M9", 83.080, 160.000],
  ["M9", 83.080, 162.000],
  ["M9", 83.080, 164.000],
  ["M9", 83.080, 166.000],
  ["M9", 83.080, 168.000],
  ["M9", 83.080, 192.000],
  ["M9", 83.080, 194.000],
  ["M9", 83.080, 196.000],
  ["M9", 83.080, 198.000],
  ["M9", 83.080, 200.000],
  ["M9", 83.080, 202.000],
  ["M9", 83.080, 204.000],
  ["M9", 83.080, 206.000],
  ["M9", 83.080, 208.000],
  ["M9", 83.080, 232.000],
  ["M9", 83.080, 234.000],
  ["M9", 83.080, 236.000],
  ["M9", 83.080, 238.000],
  ["M9", 83.080, 240.000],
  ["M9", 83.080, 242.000],
  ["M9", 83.080, 244.000],
  ["M9", 83.080, 246.000],
  ["M9", 83.080, 248.000],
  ["M9", 83.080, 272.000],
  ["M9", 83.080, 274.000],
  ["M9", 83.080, 276.000],
  ["M9", 83.080, 278.000],
  ["M9", 83.080, 280.000],
  ["M9", 83.080, 282.000],
  ["M9", 83.080, 284.000],
  ["M9", 83.080, 286.000],
  ["M9", 83.080, 288.000],
  ["M9", 123.080, 32.000],
  ["M9", 123.080, 34.000],
  ["M9", 123.080, 36.000],
  ["M9", 123.080, 38.000],
  ["M9", 123.080, 40.000],
  ["M9", 123.080, 42.000],
  ["M9", 123.080, 44.000],
  ["M9", 123.080, 46.000],
  ["M9", 123.080, 48.000],
  ["M9", 123.080, 72.000],
  ["M9", 123.080, 74.000],
  ["M9", 123.080, 76.000],
  ["M9", 123.080, 78.000],
  ["M9", 123.080, 80.000],
  ["M9", 123.080, 82.000],
  ["M9", 123.080, 84.000],
  ["M9", 123.080, 86.000],
  ["M9", 123.080, 88.000],
  ["M9", 123.080, 112.000],
  ["M9", 123.080, 114.000],
  ["M9", 123.080, 116.000],
  ["M9", 123.080, 118.000],
  ["M9", 123.080, 120.000],
  ["M9", 123.080, 122.000],
  ["M9", 123.080, 124.000],
  ["M9", 123.080, 126.000],
  ["M9", 123.080, 128.000],
  ["M9", 123.080, 152.000],
  ["M9", 123.080, 154.000],
  ["M9", 123.080, 156.000],
  ["M9", 123.080, 158.000],
  ["M9", 123.080, 160.000],
  ["M9", 123.080, 162.000],
  ["M9", 123.080, 164.000],
  ["M9", 123.080, 166.000],
  ["M9", 123.080, 168.000],
  ["M9", 123.080, 192.000],
  ["M9", 123.080, 194.000],
  ["M9", 123.080, 196.000],
  ["M9", 123.080, 198.000],
  ["M9", 123.080, 200.000],
  ["M9", 123.080, 202.000],
  ["M9", 123.080, 204.000],
  ["M9", 123.080, 206.000],
  ["M9", 123.080, 208.000],
  ["M9", 123.080, 232.000],
  ["M9", 123.080, 234.000],
  ["M9", 123.080, 236.000],
  ["M9", 123.080, 238.000],
  ["M9", 123.080, 240.000],
  ["M9", 123.080, 242.000],
  ["M9", 123.080, 244.000],
  ["M9", 123.080, 246.000],
  ["M9", 123.080, 248.000],
  ["M9", 123.080, 272.000],
  ["M9", 123.080, 274.000],
  ["M9", 123.080, 276.000],
  ["M9", 123.080, 278.000],
  ["M9", 123.080, 280.000],
  ["M9", 123.080, 282.000],
  ["M9", 123.080, 284.000],
  ["M9", 123.080, 286.000],
  ["M9", 123.080, 288.000],
  ["M9", 163.080, 32.000],
  ["M9", 163.080, 34.000],
  ["M9", 163.080, 36.000],
  ["M9", 163.080, 38.000],
  ["M9", 163.080, 40.000],
  ["M9", 163.080, 42.000],
  ["M9", 163.080, 44.000],
  ["M9", 163.080, 46.000],
  ["M9", 163.080, 48.000],
  ["M9", 163.080, 72.000],
  ["M9", 163.080, 74.000],
  ["M9", 163.080, 76.000],
  ["M9", 163.080, 78.000],
  ["M9", 163.080, 80.000],
  ["M9", 163.080, 82.000],
  ["M9", 163.080, 84.000],
  ["M9", 163.080, 86.000],
  ["M9", 163.080, 88.000],
  ["M9", 163.080, 112.000],
  ["M9", 163.080, 114.000],
  ["M9", 163.080, 116.000],
  ["M9", 163.080, 118.000],
  ["M9", 163.080, 120.000],
  ["M9", 163.080, 122.000],
  ["M9", 163.080, 124.000],
  ["M9", 163.080, 126.000],
  ["M9", 163.080, 128.000],
  ["M9", 163.080, 152.000],
  ["M9", 163.080, 154.000],
  ["M9", 163.080, 156.000],
  ["M9", 163.080, 158.000],
  ["M9", 163.080, 160.000],
  ["M9", 163.080, 162.000],
  ["M9", 163.080, 164.000],
  ["M9", 163.080, 166.000],
  ["M9", 163.080, 168.000],
  ["M9", 163.080, 192.000],
  ["M9", 163.080, 194.000],
  ["M9", 163.080, 196.000],
  ["M9", 163.080, 198.000],
  ["M9", 163.080, 200.000],
  ["M9", 163.080, 202.000],
  ["M9", 163.080, 204.000],
  ["M9", 163.080, 206.000],
  ["M9", 163.080, 208.000],
  ["M9", 163.080, 232.000],
  ["M9", 163.080, 234.000],
  ["M9", 163.080, 236.000],
  ["M9", 163.080, 238.000],
  ["M9", 163.080, 240.000],
  ["M9", 163.080, 242.000],
  ["M9", 163.080, 244.000],
  ["M9", 163.080, 246.000],
  ["M9", 163.080, 248.000],
  ["M9", 163.080, 272.000],
  ["M9", 163.080, 274.000],
  ["M9", 163.080, 276.000],
  ["M9", 163.080, 278.000],
  ["M9", 163.080, 280.000],
  ["M9", 163.080, 282.000],
  ["M9", 163.080, 284.000],
  ["M9", 163.080, 286.000],
  ["M9", 163.080, 288.000],
  ["M9", 203.080, 32.000],
  ["M9", 203.080, 34.000],
  ["M9", 203.080, 36.000],
  ["M9", 203.080, 38.000],
  ["M9", 203.080, 40.000],
  ["M9", 203.080, 42.000],
  ["M9", 203.080, 44.000],
  ["M9", 203.080, 46.000],
  ["M9", 203.080, 48.000],
  ["M9", 203.080, 72.000],
  ["M9", 203.080, 74.000],
  ["M9", 203.080, 76.000],
  ["M9", 203.080, 78.000],
  ["M9", 203.080, 80.000],
  ["M9", 203.080, 82.000],
  ["M9", 203.080, 84.000],
  ["M9", 203.080, 86.000],
  ["M9", 203.080, 88.000],
  ["M9", 203.080, 112.000],
  ["M9", 203.080, 114.000],
  ["M9", 203.080, 116.000],
  ["M9", 203.080, 118.000],
  ["M9", 203.080, 120.000],
  ["M9", 203.080, 122.000],
  ["M9", 203.080, 124.000],
  ["M9", 203.080, 126.000],
  ["M9", 203.080, 128.000],
  ["M9", 203.080, 152.000],
  ["M9", 203.080, 154.000],
  ["M9", 203.080, 156.000],
  ["M9", 203.080, 158.000],
  ["M9", 203.080, 160.000],
  ["M9", 203.080, 162.000],
  ["M9", 203.080, 164.000],
  ["M9", 203.080, 166.000],
  ["M9", 203.080, 168.000],
  ["M9", 203.080, 192.000],
  ["M9", 203.080, 194.000],
  ["M9", 203.080, 196.000],
  ["M9", 203.080, 198.000],
  ["M9", 203.080, 200.000],
  ["M9", 203.080, 202.000],
  ["M9", 203.080, 204.000],
  ["M9", 203.080, 206.000],
  ["M9", 203.080, 208.000],
  ["M9", 203.080, 232.000],
  ["M9", 203.080, 234.000],
  ["M9", 203.080, 236.000],
  ["M9", 203.080, 238.000],
  ["M9", 203.080, 240.000],
  ["M9", 203.080, 242.000],
  ["M9", 203.080, 244.000],
  ["M9", 203.080, 246.000],
  ["M9", 203.080, 248.000],
  ["M9", 203.080, 272.000],
  ["M9", 203.080, 274.000],
  ["M9", 203.080, 276.000],
  ["M9", 203.080, 278.000],
  ["M9", 203.080, 280.000],
  ["M9", 203.080, 282.000],
  ["M9", 203.080, 284.000],
  ["M9", 203.080, 286.000],
  ["M9", 203.080, 288.000],
  ["M9", 243.080, 32.000],
  ["M9", 243.080, 34.000],
  ["M9", 243.080, 36.000],
  ["M9", 243.080, 38.000],
  ["M9", 243.080, 40.000],
  ["M9", 243.080, 42.000],
  ["M9", 243.080, 44.000],
  ["M9", 243.080, 46.000],
  ["M9", 243.080, 48.000],
  ["M9", 243.080, 72.000],
  ["M9", 243.080, 74.000],
  ["M9", 243.080, 76.000],
  ["M9", 243.080, 78.000],
  ["M9", 243.080, 80.000],
  ["M9", 243.080, 82.000],
  ["M9", 243.080, 84.000],
  ["M9", 243.080, 86.000],
  ["M9", 243.080, 88.000],
  ["M9", 243.080, 112.000],
  ["M9", 243.080, 114.000],
  ["M9", 243.080, 116.000],
  ["M9", 243.080, 118.000],
  ["M9", 243.080, 120.000],
  ["M9", 243.080, 122.000],
  ["M9", 243.080, 124.000],
  ["M9", 243.080, 126.000],
  ["M9", 243.080, 128.000],
  ["M9", 243.080, 152.000],
  ["M9", 243.080, 154.000],
  ["M9", 243.080, 156.000],
  ["M9", 243.080, 158.000],
  ["M9", 243.080, 160.000],
  ["M9", 243.080, 162.000],
  ["M9", 243.080, 164.000],
  ["M9", 243.080, 166.000],
  ["M9", 243.080, 168.000],
  ["M9", 243.080, 192.000],
  ["M9", 243.080, 194.000],
  ["M9", 243.080, 196.000],
  ["M9", 243.080, 198.000],
  ["M9", 243.080, 200.000],
  ["M9", 243.080, 202.000],
  ["M9", 243.080, 204.000],
  ["M9", 243.080, 206.000],
  ["M9", 243.080, 208.000],
  ["M9", 243.080, 232.000],
  ["M9", 243.080, 234.000],
  ["M9", 243.080, 236.000],
  ["M9", 243.080, 238.000],
  ["M9", 243.080, 240.000],
  ["M9", 243.080, 242.000],
  ["M9", 243.080, 244.000],
  ["M9", 243.080, 246.000],
  ["M9", 243.080, 248.000],
  ["M9", 243.080, 272.000],
  ["M9", 243.080, 274.000],
  ["M9", 243.080, 276.000],
  ["M9", 243.080, 278.000],
  ["M9", 243.080, 280.000],
  ["M9", 243.080, 282.000],
  ["M9", 243.080, 284.000],
  ["M9", 243.080, 286.000],
  ["M9", 243.080, 288.000],
  ["M9", 283.080, 32.000],
  ["M9", 283.080, 34.000],
  ["M9", 283.080, 36.000],
  ["M9", 283.080, 38.000],
  ["M9", 283.080, 40.000],
  ["M9", 283.080, 42.000],
  ["M9", 283.080, 44.000],
  ["M9", 283.080, 46.000],
  ["M9", 283.080, 48.000],
  ["M9", 283.080, 72.000],
  ["M9", 283.080, 74.000],
  ["M9", 283.080, 76.000],
  ["M9", 283.080, 78.000],
  ["M9", 283.080, 80.000],
  ["M9", 283.080, 82.000],
  ["M9", 283.080, 84.000],
  ["M9", 283.080, 86.000],
  ["M9", 283.080, 88.000],
  ["M9", 283.080, 112.000],
  ["M9", 283.080, 114.000],
  ["M9", 283.080, 116.000],
  ["M9", 283.080, 118.000],
  ["M9", 283.080, 120.000],
  ["M9", 283.080, 122.000],
  ["M9", 283.080, 124.000],
  ["M9", 283.080, 126.000],
  ["M9", 283.080, 128.000],
  ["M9", 283.080, 152.000],
  ["M9", 283.080, 154.000],
  ["M9", 283.080, 156.000],
  ["M9", 283.080, 158.000],
  ["M9", 283.080, 160.000],
  ["M9", 283.080, 162.000],
  ["M9", 283.080, 164.000],
  ["M9", 283.080, 166.000],
  ["M9", 283.080, 168.000],
  ["M9", 283.080, 192.000],
  ["M9", 283.080, 194.000],
  ["M9", 283.080, 196.000],
  ["M9", 283.080, 198.000],
  ["M9", 283.080, 200.000],
  ["M9", 283.080, 202.000],
  ["M9", 283.080, 204.000],
  ["M9", 283.080, 206.000],
  ["M9", 283.080, 208.000],
  ["M9", 283.080, 232.000],
  ["M9", 283.080, 234.000],
  ["M9", 283.080, 236.000],
  ["M9", 283.080, 238.000],
  ["M9", 283.080, 240.000],
  ["M9", 283.080, 242.000],
  ["M9", 283.080, 244.000],
  ["M9", 283.080, 246.000],
  ["M9", 283.080, 248.000],
  ["M9", 283.080, 272.000],
  ["M9", 283.080, 274.000],
  ["M9", 283.080, 276.000],
  ["M9", 283.080, 278.000],
  ["M9", 283.080, 280.000],
  ["M9", 283.080, 282.000],
  ["M9", 283.080, 284.000],
  ["M9", 283.080, 286.000],
  ["M9", 283.080, 288.000],
  ["M9", 323.080, 32.000],
  ["M9", 323.080, 34.000],
  ["M9", 323.080, 36.000],
  ["M9", 323.080, 38.000],
  ["M9", 323.080, 40.000],
  ["M9", 323.080, 42.000],
  ["M9", 323.080, 44.000],
  ["M9", 323.080, 46.000],
  ["M9", 323.080, 48.000],
  ["M9", 323.080, 72.000],
  ["M9", 323.080, 74.000],
  ["M9", 323.080, 76.000],
  ["M9", 323.080, 78.000],
  ["M9", 323.080, 80.000],
  ["M9", 323.080, 82.000],
  ["M9", 323.080, 84.000],
  ["M9", 323.080, 86.000],
  ["M9", 323.080, 88.000],
  ["M9", 323.080, 112.000],
  ["M9", 323.080, 114.000],
  ["M9", 323.080, 116.000],
  ["M9", 323.080, 118.000],
  ["M9", 323.080, 120.000],
  ["M9", 323.080, 122.000],
  ["M9", 323.080, 124.000],
  ["M9", 323.080, 126.000],
  ["M9", 323.080, 128.000],
  ["M9", 323.080, 152.000],
  ["M9", 323.080, 154.000],
  ["M9", 323.080, 156.000],
  ["M9", 323.080, 158.000],
  ["M9", 323.080, 160.000],
  ["M9", 323.080, 162.000],
  ["M9", 323.080, 164.000],
  ["M9", 323.080, 166.000],
  ["M9", 323.080, 168.000],
  ["M9", 323.080, 192.000],
  ["M9", 323.080, 194.000],
  ["M9", 323.080, 196.000],
  ["M9", 323.080, 198.000],
  ["M9", 323.080, 200.000],
  ["M9", 323.080, 202.000],
  ["M9", 323.080, 204.000],
  ["M9", 323.080, 206.000],
  ["M9", 323.080, 208.000],
  ["M9", 323.080, 232.000],
  ["M9", 323.080, 234.000],
  ["M9", 323.080, 236.000],
  ["M9", 323.080, 238.000],
  ["M9", 323.080, 240.000],
  ["M9", 323.080, 242.000],
  ["M9", 323.080, 244.000],
  ["M9", 323.080, 246.000],
  ["M9", 323.080, 248.000],
  ["M9", 323.080, 272.000],
  ["M9", 323.080, 274.000],
  ["M9", 323.080, 276.000],
  ["M9", 323.080, 278.000],
  ["M9", 323.080, 280.000],
  ["M9", 323.080, 282.000],
  ["M9", 323.080, 284.000],
  ["M9", 323.080, 286.000],
  ["M9", 323.080, 288.000],
  ["M9", 363.080, 32.000],
  ["M9", 363.080, 34.000],
  ["M9", 363.080, 36.000],
  ["M9", 363.080, 38.000],
  ["M9", 363.080, 40.000],
  ["M9", 363.080, 42.000],
  ["M9", 363.080, 44.000],
  ["M9", 363.080, 46.000],
  ["M9", 363.080, 48.000],
  ["M9", 363.080, 72.000],
  ["M9", 363.080, 74.000],
  ["M9", 363.080, 76.000],
  ["M9", 363.080, 78.000],
  ["M9", 363.080, 80.000],
  ["M9", 363.080, 82.000],
  ["M9", 363.080, 84.000],
  ["M9", 363.080, 86.000],
  ["M9", 363.080, 88.000],
  ["M9", 363.080, 112.000],
  ["M9", 363.080, 114.000],
  ["M9", 363.080, 116.000],
  ["M9", 363.080, 118.000],
  ["M9", 363.080, 120.000],
  ["M9", 363.080, 122.000],
  ["M9", 363.080, 124.000],
  ["M9", 363.080, 126.000],
  ["M9", 363.080, 128.000],
  ["M9", 363.080, 152.000],
  ["M9", 363.080, 154.000],
  ["M9", 363.080, 156.000],
  ["M9", 363.080, 158.000],
  ["M9", 363.080, 160.000],
  ["M9", 363.080, 162.000],
  ["M9", 363.080, 164.000],
  ["M9", 363.080, 166.000],
  ["M9", 363.080, 168.000],
  ["M9", 363.080, 192.000],
  ["M9", 363.080, 194.000],
  ["M9", 363.080, 196.000],
  ["M9", 363.080, 198.000],
  ["M9", 363.080, 200.000],
  ["M9", 363.080, 202.000],
  ["M9", 363.080, 204.000],
  ["M9", 363.080, 206.000],
  ["M9", 363.080, 208.000],
  ["M9", 363.080, 232.000],
  ["M9", 363.080, 234.000],
  ["M9", 363.080, 236.000],
  ["M9", 363.080, 238.000],
  ["M9", 363.080, 240.000],
  ["M9", 363.080, 242.000],
  ["M9", 363.080, 244.000],
  ["M9", 363.080, 246.000],
  ["M9", 363.080, 248.000],
  ["M9", 363.080, 272.000],
  ["M9", 363.080, 274.000],
  ["M9", 363.080, 276.000],
  ["M9", 363.080, 278.000],
  ["M9", 363.080, 280.000],
  ["M9", 363.080, 282.000],
  ["M9", 363.080, 284.000],
  ["M9", 363.080, 286.000],
  ["M9", 363.080, 288.000],
  ["M9", 403.080, 32.000],
  ["M9", 403.080, 34.000],
  ["M9", 403.080, 36.000],
  ["M9", 403.080, 38.000],
  ["M9", 403.080, 40.000],
  ["M9", 403.080, 42.000],
  ["M9", 403.080, 44.000],
  ["M9", 403.080, 46.000],
  ["M9", 403.080, 48.000],
  ["M9", 403.080, 72.000],
  ["M9", 403.080, 74.000],
  ["M9", 403.080, 76.000],
  ["M9", 403.080, 78.000],
  ["M9", 403.080, 80.000],
  ["M9", 403.080, 82.000],
  ["M9", 403.080, 84.000],
  ["M9", 403.080, 86.000],
  ["M9", 403.080, 88.000],
  ["M9", 403.080, 112.000],
  ["M9", 403.080, 114.000],
  ["M9", 403.080, 116.000],
  ["M9", 403.080, 118.000],
  ["M9", 403.080, 120.000],
  ["M9", 403.080, 122.000],
  ["M9", 403.080, 124.000],
  ["M9", 403.080, 126.000],
  ["M9", 403.080, 128.000],
  ["M9", 403.080, 152.000],
  ["M9", 403.080, 154.000],
  ["M9", 403.080, 156.000],
  ["M9", 403.080, 158.000],
  ["M9", 403.080, 160.000],
  ["M9", 403.080, 162.000],
  ["M9", 403.080, 164.000],
  ["M9", 403.080, 166.000],
  ["M9", 403.080, 168.000],
  ["M9", 403.080, 192.000],
  ["M9", 403.080, 194.000],
  ["M9", 403.080, 196.000],
  ["M9", 403.080, 198.000],
  ["M9", 403.080, 200.000],
  ["M9", 403.080, 202.000],
  ["M9", 403.080, 204.000],
  ["M9", 403.080, 206.000],
  ["M9", 403.080, 208.000],
  ["M9", 403.080, 232.000],
  ["M9", 403.080, 234.000],
  ["M9", 403.080, 236.000],
  ["M9", 403.080, 238.000],
  ["M9", 403.080, 240.000],
  ["M9", 403.080, 242.000],
  ["M9", 403.080, 244.000],
  ["M9", 403.080, 246.000],
  ["M9", 403.080, 248.000],
  ["M9", 403.080, 272.000],
  ["M9", 403.080, 274.000],
  ["M9", 403.080, 276.000],
  ["M9", 403.080, 278.000],
  ["M9", 403.080, 280.000],
  ["M9", 403.080, 282.000],
  ["M9", 403.080, 284.000],
  ["M9", 403.080, 286.000],
  ["M9", 403.080, 288.000],
  ["M9", 443.080, 32.000],
  ["M9", 443.080, 34.000],
  ["M9", 443.080, 36.000],
  ["M9", 443.080, 38.000],
  ["M9", 443.080, 40.000],
  ["M9", 443.080, 42.000],
  ["M9", 443.080, 44.000],
  ["M9", 443.080, 46.000],
  ["M9", 443.080, 48.000],
  ["M9", 443.080, 72.000],
  ["M9", 443.080, 74.000],
  ["M9", 443.080, 76.000],
  ["M9", 443.080, 78.000],
  ["M9", 443.080, 80.000],
  ["M9", 443.080, 82.000],
  ["M9", 443.080, 84.000],
  ["M9", 443.080, 86.000],
  ["M9", 443.080, 88.000],
  ["M9", 443.080, 112.000],
  ["M9", 443.080, 114.000],
  ["M9", 443.080, 116.000],
  ["M9", 443.080, 118.000],
  ["M9", 443.080, 120.000],
  ["M9", 443.080, 122.000],
  ["M9", 443.080, 124.000],
  ["M9", 443.080, 126.000],
  ["M9", 443.080, 128.000],
  ["M9", 443.080, 152.000],
  ["M9", 443.080, 154.000],
  ["M9", 443.080, 156.000],
  ["M9", 443.080, 158.000],
  ["M9", 443.080, 160.000],
  ["M9", 443.080, 162.000],
  ["M9", 443.080, 164.000],
  ["M9", 443.080, 166.000],
  ["M9", 443.080, 168.000],
  ["M9", 443.080, 192.000],
  ["M9", 443.080, 194.000],
  ["M9", 443.080, 196.000],
  ["M9", 443.080, 198.000],
  ["M9", 443.080, 200.000],
  ["M9", 443.080, 202.000],
  ["M9", 443.080, 204.000],
  ["M9", 443.080, 206.000],
  ["M9", 443.080, 208.000],
  ["M9", 443.080, 232.000],
  ["M9", 443.080, 234.000],
  ["M9", 443.080, 236.000],
  ["M9", 443.080, 238.000],
  ["M9", 443.080, 240.000],
  ["M9", 443.080, 242.000],
  ["M9", 443.080, 244.000],
  ["M9", 443.080, 246.000],
  ["M9", 443.080, 248.000],
  ["M9", 443.080, 272.000],
  ["M9", 443.080, 274.000],
  ["M9", 443.080, 276.000],
  ["M9", 443.080, 278.000],
  ["M9", 443.080, 280.000],
  ["M9", 443.080, 282.000],
  ["M9", 443.080, 284.000],
  ["M9", 443.080, 286.000],
  ["M9", 443.080, 288.000],
  ["M9", 483.080, 32.000],
  ["M9", 483.080, 34.000],
  ["M9", 483.080, 36.000],
  ["M9", 483.080, 38.000],
  ["M9", 483.080, 40.000],
  ["M9", 483.080, 42.000],
  ["M9", 483.080, 44.000],
  ["M9", 483.080, 46.000],
  ["M9", 483.080, 48.000],
  ["M9", 483.080, 72.000],
  ["M9", 483.080, 74.000],
  ["M9", 483.080, 76.000],
  ["M9", 483.080, 78.000],
  ["M9", 483.080, 80.000],
  ["M9", 483.080, 82.000],
  ["M9", 483.080, 84.000],
  ["M9", 483.080, 86.000],
  ["M9", 483.080, 88.000],
  ["M9", 483.080, 112.000],
  ["M9", 483.080, 114.000],
  ["M9", 483.080, 116.000],
  ["M9", 483.080, 118.000],
  ["M9", 483.080, 120.000],
  ["M9", 483.080, 122.000],
  ["M9", 483.080, 124.000],
  ["M9", 483.080, 126.000],
  ["M9", 483.080, 128.000],
  ["M9", 483.080, 152.000],
  ["M9", 483.080, 154.000],
  ["M9", 483.080, 156.000],
  ["M9", 483.080, 158.000],
  ["M9", 483.080, 160.000],
  ["M9", 483.080, 162.000],
  ["M9", 483.080, 164.000],
  ["M9", 483.080, 166.000],
  ["M9", 483.080, 168.000],
  ["M9", 483.080, 192.000],
  ["M9", 483.080, 194.000],
  ["M9", 483.080, 196.000],
  ["M9", 483.080, 198.000],
  ["M9", 483.080, 200.000],
  ["M9", 483.080, 202.000],
  ["M9", 483.080, 204.000],
  ["M9", 483.080, 206.000],
  ["M9", 483.080, 208.000],
  ["M9", 483.080, 232.000],
  ["M9", 483.080, 234.000],
  ["M9", 483.080, 236.000],
  ["M9", 483.080, 238.000],
  ["M9", 483.080, 240.000],
  ["M9", 483.080, 242.000],
  ["M9", 483.080, 244.000],
  ["M9", 483.080, 246.000],
  ["M9", 483.080, 248.000],
  ["M9", 483.080, 272.000],
  ["M9", 483.080, 274.000],
  ["M9", 483.080, 276.000],
  ["M9", 483.080, 278.000],
  ["M9", 483.080, 280.000],
  ["M9", 483.080, 282.000],
  ["M9", 483.080, 284.000],
  ["M9", 483.080, 286.000],
  ["M9", 483.080, 288.000],
  ["M9", 523.080, 32.000],
  ["M9", 523.080, 34.000],
  ["M9", 523.080, 36.000],
  ["M9", 523.080, 38.000],
  ["M9", 523.080, 40.000],
  ["M9", 523.080, 42.000],
  ["M9", 523.080, 44.000],
  ["M9", 523.080, 46.000],
  ["M9", 523.080, 48.000],
  ["M9", 523.080, 72.000],
  ["M9", 523.080, 74.000],
  ["M9", 523.080, 76.000],
  ["M9", 523.080, 78.000],
  ["M9", 523.080, 80.000],
  ["M9", 523.080, 82.000],
  ["M9", 523.080, 84.000],
  ["M9", 523.080, 86.000],
  ["M9", 523.080, 88.000],
  ["M9", 523.080, 112.000],
  ["M9", 523.080, 114.000],
  ["M9", 523.080, 116.000],
  ["M9", 523.080, 118.000],
  ["M9", 523.080, 120.000],
  ["M9", 523.080, 122.000],
  ["M9", 523.080, 124.000],
  ["M9", 523.080, 126.000],
  ["M9", 523.080, 128.000],
  ["M9", 523.080, 152.000],
  ["M9", 523.080, 154.000],
  ["M9", 523.080, 156.000],
  ["M9", 523.080, 158.000],
  ["M9", 523.080, 160.000],
  ["M9", 523.080, 162.000],
  ["M9", 523.080, 164.000],
  ["M9", 523.080, 166.000],
  ["M9", 523.080, 168.000],
  ["M9", 523.080, 192.000],
  ["M9", 523.080, 194.000],
  ["M9", 523.080, 196.000],
  ["M9", 523.080, 198.000],
  ["M9", 523.080, 200.000],
  ["M9", 523.080, 202.000],
  ["M9", 523.080, 204.000],
  ["M9", 523.080, 206.000],
  ["M9", 523.080, 208.000],
  ["M9", 523.080, 232.000],
  ["M9", 523.080, 234.000],
  ["M9", 523.080, 236.000],
  ["M9", 523.080, 238.000],
  ["M9", 523.080, 240.000],
  ["M9", 523.080, 242.000],
  ["M9", 523.080, 244.000],
  ["M9", 523.080, 246.000],
  ["M9", 523.080, 248.000],
  ["M9", 523.080, 272.000],
  ["M9", 523.080, 274.000],
  ["M9", 523.080, 276.000],
  ["M9", 523.080, 278.000],
  ["M9", 523.080, 280.000],
  ["M9", 523.080, 282.000],
  ["M9", 523.080, 284.000],
  ["M9", 523.080, 286.000],
  ["M9", 523.080, 288.000],
]
