# Bump feed points of sf_cluster, written by scripts/bump_sources.tcl from the top's power grid
# 8 x 7 bumps at 50 um, 20 um pads, from 21.776, 17.940 um
[power]
sources.VDD = [
  ["M9", 27.232, 8.773],
  ["M9", 27.232, 10.440],
  ["M9", 27.232, 12.107],
  ["M9", 27.232, 13.773],
  ["M9", 27.232, 15.440],
  ["M9", 27.232, 17.107],
  ["M9", 27.232, 18.773],
  ["M9", 27.232, 20.440],
  ["M9", 27.232, 22.107],
  ["M9", 27.232, 23.773],
  ["M9", 27.232, 25.440],
  ["M9", 27.232, 27.107],
  ["M9", 16.432, 8.773],
  ["M9", 16.432, 10.440],
  ["M9", 16.432, 12.107],
  ["M9", 16.432, 13.773],
  ["M9", 16.432, 15.440],
  ["M9", 16.432, 17.107],
  ["M9", 16.432, 18.773],
  ["M9", 16.432, 20.440],
  ["M9", 16.432, 22.107],
  ["M9", 16.432, 23.773],
  ["M9", 16.432, 25.440],
  ["M9", 16.432, 27.107],
  ["M9", 124.432, 8.773],
  ["M9", 124.432, 10.440],
  ["M9", 124.432, 12.107],
  ["M9", 124.432, 13.773],
  ["M9", 124.432, 15.440],
  ["M9", 124.432, 17.107],
  ["M9", 124.432, 18.773],
  ["M9", 124.432, 20.440],
  ["M9", 124.432, 22.107],
  ["M9", 124.432, 23.773],
  ["M9", 124.432, 25.440],
  ["M9", 124.432, 27.107],
  ["M9", 113.632, 8.773],
  ["M9", 113.632, 10.440],
  ["M9", 113.632, 12.107],
  ["M9", 113.632, 13.773],
  ["M9", 113.632, 15.440],
  ["M9", 113.632, 17.107],
  ["M9", 113.632, 18.773],
  ["M9", 113.632, 20.440],
  ["M9", 113.632, 22.107],
  ["M9", 113.632, 23.773],
  ["M9", 113.632, 25.440],
  ["M9", 113.632, 27.107],
  ["M9", 231.704, 8.773],
  ["M9", 231.704, 10.440],
  ["M9", 231.704, 12.107],
  ["M9", 231.704, 13.773],
  ["M9", 231.704, 15.440],
  ["M9", 231.704, 17.107],
  ["M9", 231.704, 18.773],
  ["M9", 231.704, 20.440],
  ["M9", 231.704, 22.107],
  ["M9", 231.704, 23.773],
  ["M9", 231.704, 25.440],
  ["M9", 231.704, 27.107],
  ["M9", 221.632, 8.773],
  ["M9", 221.632, 10.440],
  ["M9", 221.632, 12.107],
  ["M9", 221.632, 13.773],
  ["M9", 221.632, 15.440],
  ["M9", 221.632, 17.107],
  ["M9", 221.632, 18.773],
  ["M9", 221.632, 20.440],
  ["M9", 221.632, 22.107],
  ["M9", 221.632, 23.773],
  ["M9", 221.632, 25.440],
  ["M9", 221.632, 27.107],
  ["M9", 329.632, 8.773],
  ["M9", 329.632, 10.440],
  ["M9", 329.632, 12.107],
  ["M9", 329.632, 13.773],
  ["M9", 329.632, 15.440],
  ["M9", 329.632, 17.107],
  ["M9", 329.632, 18.773],
  ["M9", 329.632, 20.440],
  ["M9", 329.632, 22.107],
  ["M9", 329.632, 23.773],
  ["M9", 329.632, 25.440],
  ["M9", 329.632, 27.107],
  ["M9", 318.832, 8.773],
  ["M9", 318.832, 10.440],
  ["M9", 318.832, 12.107],
  ["M9", 318.832, 13.773],
  ["M9", 318.832, 15.440],
  ["M9", 318.832, 17.107],
  ["M9", 318.832, 18.773],
  ["M9", 318.832, 20.440],
  ["M9", 318.832, 22.107],
  ["M9", 318.832, 23.773],
  ["M9", 318.832, 25.440],
  ["M9", 318.832, 27.107],
  ["M9", 81.104, 58.773],
  ["M9", 81.104, 60.440],
  ["M9", 81.104, 62.107],
  ["M9", 81.104, 63.773],
  ["M9", 81.104, 65.440],
  ["M9", 81.104, 67.107],
  ["M9", 81.104, 68.773],
  ["M9", 81.104, 70.440],
  ["M9", 81.104, 72.107],
  ["M9", 81.104, 73.773],
  ["M9", 81.104, 75.440],
  ["M9", 81.104, 77.107],
  ["M9", 70.432, 58.773],
  ["M9", 70.432, 60.440],
  ["M9", 70.432, 62.107],
  ["M9", 70.432, 63.773],
  ["M9", 70.432, 65.440],
  ["M9", 70.432, 67.107],
  ["M9", 70.432, 68.773],
  ["M9", 70.432, 70.440],
  ["M9", 70.432, 72.107],
  ["M9", 70.432, 73.773],
  ["M9", 70.432, 75.440],
  ["M9", 70.432, 77.107],
  ["M9", 178.432, 58.773],
  ["M9", 178.432, 60.440],
  ["M9", 178.432, 62.107],
  ["M9", 178.432, 63.773],
  ["M9", 178.432, 65.440],
  ["M9", 178.432, 67.107],
  ["M9", 178.432, 68.773],
  ["M9", 178.432, 70.440],
  ["M9", 178.432, 72.107],
  ["M9", 178.432, 73.773],
  ["M9", 178.432, 75.440],
  ["M9", 178.432, 77.107],
  ["M9", 167.632, 58.773],
  ["M9", 167.632, 60.440],
  ["M9", 167.632, 62.107],
  ["M9", 167.632, 63.773],
  ["M9", 167.632, 65.440],
  ["M9", 167.632, 67.107],
  ["M9", 167.632, 68.773],
  ["M9", 167.632, 70.440],
  ["M9", 167.632, 72.107],
  ["M9", 167.632, 73.773],
  ["M9", 167.632, 75.440],
  ["M9", 167.632, 77.107],
  ["M9", 275.632, 58.773],
  ["M9", 275.632, 60.440],
  ["M9", 275.632, 62.107],
  ["M9", 275.632, 63.773],
  ["M9", 275.632, 65.440],
  ["M9", 275.632, 67.107],
  ["M9", 275.632, 68.773],
  ["M9", 275.632, 70.440],
  ["M9", 275.632, 72.107],
  ["M9", 275.632, 73.773],
  ["M9", 275.632, 75.440],
  ["M9", 275.632, 77.107],
  ["M9", 264.832, 58.773],
  ["M9", 264.832, 60.440],
  ["M9", 264.832, 62.107],
  ["M9", 264.832, 63.773],
  ["M9", 264.832, 65.440],
  ["M9", 264.832, 67.107],
  ["M9", 264.832, 68.773],
  ["M9", 264.832, 70.440],
  ["M9", 264.832, 72.107],
  ["M9", 264.832, 73.773],
  ["M9", 264.832, 75.440],
  ["M9", 264.832, 77.107],
  ["M9", 372.832, 58.773],
  ["M9", 372.832, 60.440],
  ["M9", 372.832, 62.107],
  ["M9", 372.832, 63.773],
  ["M9", 372.832, 65.440],
  ["M9", 372.832, 67.107],
  ["M9", 372.832, 68.773],
  ["M9", 372.832, 70.440],
  ["M9", 372.832, 72.107],
  ["M9", 372.832, 73.773],
  ["M9", 372.832, 75.440],
  ["M9", 372.832, 77.107],
  ["M9", 362.304, 58.773],
  ["M9", 362.304, 60.440],
  ["M9", 362.304, 62.107],
  ["M9", 362.304, 63.773],
  ["M9", 362.304, 65.440],
  ["M9", 362.304, 67.107],
  ["M9", 362.304, 68.773],
  ["M9", 362.304, 70.440],
  ["M9", 362.304, 72.107],
  ["M9", 362.304, 73.773],
  ["M9", 362.304, 75.440],
  ["M9", 362.304, 77.107],
  ["M9", 27.232, 108.773],
  ["M9", 27.232, 110.440],
  ["M9", 27.232, 112.107],
  ["M9", 27.232, 113.773],
  ["M9", 27.232, 115.440],
  ["M9", 27.232, 117.107],
  ["M9", 27.232, 118.773],
  ["M9", 27.232, 120.440],
  ["M9", 27.232, 122.107],
  ["M9", 27.232, 123.773],
  ["M9", 27.232, 125.440],
  ["M9", 27.232, 127.107],
  ["M9", 16.432, 108.773],
  ["M9", 16.432, 110.440],
  ["M9", 16.432, 112.107],
  ["M9", 16.432, 113.773],
  ["M9", 16.432, 115.440],
  ["M9", 16.432, 117.107],
  ["M9", 16.432, 118.773],
  ["M9", 16.432, 120.440],
  ["M9", 16.432, 122.107],
  ["M9", 16.432, 123.773],
  ["M9", 16.432, 125.440],
  ["M9", 16.432, 127.107],
  ["M9", 124.432, 108.773],
  ["M9", 124.432, 110.440],
  ["M9", 124.432, 112.107],
  ["M9", 124.432, 113.773],
  ["M9", 124.432, 115.440],
  ["M9", 124.432, 117.107],
  ["M9", 124.432, 118.773],
  ["M9", 124.432, 120.440],
  ["M9", 124.432, 122.107],
  ["M9", 124.432, 123.773],
  ["M9", 124.432, 125.440],
  ["M9", 124.432, 127.107],
  ["M9", 113.632, 108.773],
  ["M9", 113.632, 110.440],
  ["M9", 113.632, 112.107],
  ["M9", 113.632, 113.773],
  ["M9", 113.632, 115.440],
  ["M9", 113.632, 117.107],
  ["M9", 113.632, 118.773],
  ["M9", 113.632, 120.440],
  ["M9", 113.632, 122.107],
  ["M9", 113.632, 123.773],
  ["M9", 113.632, 125.440],
  ["M9", 113.632, 127.107],
  ["M9", 231.704, 108.773],
  ["M9", 231.704, 110.440],
  ["M9", 231.704, 112.107],
  ["M9", 231.704, 113.773],
  ["M9", 231.704, 115.440],
  ["M9", 231.704, 117.107],
  ["M9", 231.704, 118.773],
  ["M9", 231.704, 120.440],
  ["M9", 231.704, 122.107],
  ["M9", 231.704, 123.773],
  ["M9", 231.704, 125.440],
  ["M9", 231.704, 127.107],
  ["M9", 221.632, 108.773],
  ["M9", 221.632, 110.440],
  ["M9", 221.632, 112.107],
  ["M9", 221.632, 113.773],
  ["M9", 221.632, 115.440],
  ["M9", 221.632, 117.107],
  ["M9", 221.632, 118.773],
  ["M9", 221.632, 120.440],
  ["M9", 221.632, 122.107],
  ["M9", 221.632, 123.773],
  ["M9", 221.632, 125.440],
  ["M9", 221.632, 127.107],
  ["M9", 329.632, 108.773],
  ["M9", 329.632, 110.440],
  ["M9", 329.632, 112.107],
  ["M9", 329.632, 113.773],
  ["M9", 329.632, 115.440],
  ["M9", 329.632, 117.107],
  ["M9", 329.632, 118.773],
  ["M9", 329.632, 120.440],
  ["M9", 329.632, 122.107],
  ["M9", 329.632, 123.773],
  ["M9", 329.632, 125.440],
  ["M9", 329.632, 127.107],
  ["M9", 318.832, 108.773],
  ["M9", 318.832, 110.440],
  ["M9", 318.832, 112.107],
  ["M9", 318.832, 113.773],
  ["M9", 318.832, 115.440],
  ["M9", 318.832, 117.107],
  ["M9", 318.832, 118.773],
  ["M9", 318.832, 120.440],
  ["M9", 318.832, 122.107],
  ["M9", 318.832, 123.773],
  ["M9", 318.832, 125.440],
  ["M9", 318.832, 127.107],
  ["M9", 81.104, 158.773],
  ["M9", 81.104, 160.440],
  ["M9", 81.104, 162.107],
  ["M9", 81.104, 163.773],
  ["M9", 81.104, 165.440],
  ["M9", 81.104, 167.107],
  ["M9", 81.104, 168.773],
  ["M9", 81.104, 170.440],
  ["M9", 81.104, 172.107],
  ["M9", 81.104, 173.773],
  ["M9", 81.104, 175.440],
  ["M9", 81.104, 177.107],
  ["M9", 70.432, 158.773],
  ["M9", 70.432, 160.440],
  ["M9", 70.432, 162.107],
  ["M9", 70.432, 163.773],
  ["M9", 70.432, 165.440],
  ["M9", 70.432, 167.107],
  ["M9", 70.432, 168.773],
  ["M9", 70.432, 170.440],
  ["M9", 70.432, 172.107],
  ["M9", 70.432, 173.773],
  ["M9", 70.432, 175.440],
  ["M9", 70.432, 177.107],
  ["M9", 178.432, 158.773],
  ["M9", 178.432, 160.440],
  ["M9", 178.432, 162.107],
  ["M9", 178.432, 163.773],
  ["M9", 178.432, 165.440],
  ["M9", 178.432, 167.107],
  ["M9", 178.432, 168.773],
  ["M9", 178.432, 170.440],
  ["M9", 178.432, 172.107],
  ["M9", 178.432, 173.773],
  ["M9", 178.432, 175.440],
  ["M9", 178.432, 177.107],
  ["M9", 167.632, 158.773],
  ["M9", 167.632, 160.440],
  ["M9", 167.632, 162.107],
  ["M9", 167.632, 163.773],
  ["M9", 167.632, 165.440],
  ["M9", 167.632, 167.107],
  ["M9", 167.632, 168.773],
  ["M9", 167.632, 170.440],
  ["M9", 167.632, 172.107],
  ["M9", 167.632, 173.773],
  ["M9", 167.632, 175.440],
  ["M9", 167.632, 177.107],
  ["M9", 275.632, 158.773],
  ["M9", 275.632, 160.440],
  ["M9", 275.632, 162.107],
  ["M9", 275.632, 163.773],
  ["M9", 275.632, 165.440],
  ["M9", 275.632, 167.107],
  ["M9", 275.632, 168.773],
  ["M9", 275.632, 170.440],
  ["M9", 275.632, 172.107],
  ["M9", 275.632, 173.773],
  ["M9", 275.632, 175.440],
  ["M9", 275.632, 177.107],
  ["M9", 264.832, 158.773],
  ["M9", 264.832, 160.440],
  ["M9", 264.832, 162.107],
  ["M9", 264.832, 163.773],
  ["M9", 264.832, 165.440],
  ["M9", 264.832, 167.107],
  ["M9", 264.832, 168.773],
  ["M9", 264.832, 170.440],
  ["M9", 264.832, 172.107],
  ["M9", 264.832, 173.773],
  ["M9", 264.832, 175.440],
  ["M9", 264.832, 177.107],
  ["M9", 372.832, 158.773],
  ["M9", 372.832, 160.440],
  ["M9", 372.832, 162.107],
  ["M9", 372.832, 163.773],
  ["M9", 372.832, 165.440],
  ["M9", 372.832, 167.107],
  ["M9", 372.832, 168.773],
  ["M9", 372.832, 170.440],
  ["M9", 372.832, 172.107],
  ["M9", 372.832, 173.773],
  ["M9", 372.832, 175.440],
  ["M9", 372.832, 177.107],
  ["M9", 362.304, 158.773],
  ["M9", 362.304, 160.440],
  ["M9", 362.304, 162.107],
  ["M9", 362.304, 163.773],
  ["M9", 362.304, 165.440],
  ["M9", 362.304, 167.107],
  ["M9", 362.304, 168.773],
  ["M9", 362.304, 170.440],
  ["M9", 362.304, 172.107],
  ["M9", 362.304, 173.773],
  ["M9", 362.304, 175.440],
  ["M9", 362.304, 177.107],
  ["M9", 27.232, 208.773],
  ["M9", 27.232, 210.440],
  ["M9", 27.232, 212.107],
  ["M9", 27.232, 213.773],
  ["M9", 27.232, 215.440],
  ["M9", 27.232, 217.107],
  ["M9", 27.232, 218.773],
  ["M9", 27.232, 220.440],
  ["M9", 27.232, 222.107],
  ["M9", 27.232, 223.773],
  ["M9", 27.232, 225.440],
  ["M9", 27.232, 227.107],
  ["M9", 16.432, 208.773],
  ["M9", 16.432, 210.440],
  ["M9", 16.432, 212.107],
  ["M9", 16.432, 213.773],
  ["M9", 16.432, 215.440],
  ["M9", 16.432, 217.107],
  ["M9", 16.432, 218.773],
  ["M9", 16.432, 220.440],
  ["M9", 16.432, 222.107],
  ["M9", 16.432, 223.773],
  ["M9", 16.432, 225.440],
  ["M9", 16.432, 227.107],
  ["M9", 124.432, 208.773],
  ["M9", 124.432, 210.440],
  ["M9", 124.432, 212.107],
  ["M9", 124.432, 213.773],
  ["M9", 124.432, 215.440],
  ["M9", 124.432, 217.107],
  ["M9", 124.432, 218.773],
  ["M9", 124.432, 220.440],
  ["M9", 124.432, 222.107],
  ["M9", 124.432, 223.773],
  ["M9", 124.432, 225.440],
  ["M9", 124.432, 227.107],
  ["M9", 113.632, 208.773],
  ["M9", 113.632, 210.440],
  ["M9", 113.632, 212.107],
  ["M9", 113.632, 213.773],
  ["M9", 113.632, 215.440],
  ["M9", 113.632, 217.107],
  ["M9", 113.632, 218.773],
  ["M9", 113.632, 220.440],
  ["M9", 113.632, 222.107],
  ["M9", 113.632, 223.773],
  ["M9", 113.632, 225.440],
  ["M9", 113.632, 227.107],
  ["M9", 231.704, 208.773],
  ["M9", 231.704, 210.440],
  ["M9", 231.704, 212.107],
  ["M9", 231.704, 213.773],
  ["M9", 231.704, 215.440],
  ["M9", 231.704, 217.107],
  ["M9", 231.704, 218.773],
  ["M9", 231.704, 220.440],
  ["M9", 231.704, 222.107],
  ["M9", 231.704, 223.773],
  ["M9", 231.704, 225.440],
  ["M9", 231.704, 227.107],
  ["M9", 221.632, 208.773],
  ["M9", 221.632, 210.440],
  ["M9", 221.632, 212.107],
  ["M9", 221.632, 213.773],
  ["M9", 221.632, 215.440],
  ["M9", 221.632, 217.107],
  ["M9", 221.632, 218.773],
  ["M9", 221.632, 220.440],
  ["M9", 221.632, 222.107],
  ["M9", 221.632, 223.773],
  ["M9", 221.632, 225.440],
  ["M9", 221.632, 227.107],
  ["M9", 329.632, 208.773],
  ["M9", 329.632, 210.440],
  ["M9", 329.632, 212.107],
  ["M9", 329.632, 213.773],
  ["M9", 329.632, 215.440],
  ["M9", 329.632, 217.107],
  ["M9", 329.632, 218.773],
  ["M9", 329.632, 220.440],
  ["M9", 329.632, 222.107],
  ["M9", 329.632, 223.773],
  ["M9", 329.632, 225.440],
  ["M9", 329.632, 227.107],
  ["M9", 318.832, 208.773],
  ["M9", 318.832, 210.440],
  ["M9", 318.832, 212.107],
  ["M9", 318.832, 213.773],
  ["M9", 318.832, 215.440],
  ["M9", 318.832, 217.107],
  ["M9", 318.832, 218.773],
  ["M9", 318.832, 220.440],
  ["M9", 318.832, 222.107],
  ["M9", 318.832, 223.773],
  ["M9", 318.832, 225.440],
  ["M9", 318.832, 227.107],
  ["M9", 81.104, 258.773],
  ["M9", 81.104, 260.440],
  ["M9", 81.104, 262.107],
  ["M9", 81.104, 263.773],
  ["M9", 81.104, 265.440],
  ["M9", 81.104, 267.107],
  ["M9", 81.104, 268.773],
  ["M9", 81.104, 270.440],
  ["M9", 81.104, 272.107],
  ["M9", 81.104, 273.773],
  ["M9", 81.104, 275.440],
  ["M9", 81.104, 277.107],
  ["M9", 70.432, 258.773],
  ["M9", 70.432, 260.440],
  ["M9", 70.432, 262.107],
  ["M9", 70.432, 263.773],
  ["M9", 70.432, 265.440],
  ["M9", 70.432, 267.107],
  ["M9", 70.432, 268.773],
  ["M9", 70.432, 270.440],
  ["M9", 70.432, 272.107],
  ["M9", 70.432, 273.773],
  ["M9", 70.432, 275.440],
  ["M9", 70.432, 277.107],
  ["M9", 178.432, 258.773],
  ["M9", 178.432, 260.440],
  ["M9", 178.432, 262.107],
  ["M9", 178.432, 263.773],
  ["M9", 178.432, 265.440],
  ["M9", 178.432, 267.107],
  ["M9", 178.432, 268.773],
  ["M9", 178.432, 270.440],
  ["M9", 178.432, 272.107],
  ["M9", 178.432, 273.773],
  ["M9", 178.432, 275.440],
  ["M9", 178.432, 277.107],
  ["M9", 167.632, 258.773],
  ["M9", 167.632, 260.440],
  ["M9", 167.632, 262.107],
  ["M9", 167.632, 263.773],
  ["M9", 167.632, 265.440],
  ["M9", 167.632, 267.107],
  ["M9", 167.632, 268.773],
  ["M9", 167.632, 270.440],
  ["M9", 167.632, 272.107],
  ["M9", 167.632, 273.773],
  ["M9", 167.632, 275.440],
  ["M9", 167.632, 277.107],
  ["M9", 275.632, 258.773],
  ["M9", 275.632, 260.440],
  ["M9", 275.632, 262.107],
  ["M9", 275.632, 263.773],
  ["M9", 275.632, 265.440],
  ["M9", 275.632, 267.107],
  ["M9", 275.632, 268.773],
  ["M9", 275.632, 270.440],
  ["M9", 275.632, 272.107],
  ["M9", 275.632, 273.773],
  ["M9", 275.632, 275.440],
  ["M9", 275.632, 277.107],
  ["M9", 264.832, 258.773],
  ["M9", 264.832, 260.440],
  ["M9", 264.832, 262.107],
  ["M9", 264.832, 263.773],
  ["M9", 264.832, 265.440],
  ["M9", 264.832, 267.107],
  ["M9", 264.832, 268.773],
  ["M9", 264.832, 270.440],
  ["M9", 264.832, 272.107],
  ["M9", 264.832, 273.773],
  ["M9", 264.832, 275.440],
  ["M9", 264.832, 277.107],
  ["M9", 372.832, 258.773],
  ["M9", 372.832, 260.440],
  ["M9", 372.832, 262.107],
  ["M9", 372.832, 263.773],
  ["M9", 372.832, 265.440],
  ["M9", 372.832, 267.107],
  ["M9", 372.832, 268.773],
  ["M9", 372.832, 270.440],
  ["M9", 372.832, 272.107],
  ["M9", 372.832, 273.773],
  ["M9", 372.832, 275.440],
  ["M9", 372.832, 277.107],
  ["M9", 362.304, 258.773],
  ["M9", 362.304, 260.440],
  ["M9", 362.304, 262.107],
  ["M9", 362.304, 263.773],
  ["M9", 362.304, 265.440],
  ["M9", 362.304, 267.107],
  ["M9", 362.304, 268.773],
  ["M9", 362.304, 270.440],
  ["M9", 362.304, 272.107],
  ["M9", 362.304, 273.773],
  ["M9", 362.304, 275.440],
  ["M9", 362.304, 277.107],
  ["M9", 27.232, 308.773],
  ["M9", 27.232, 310.440],
  ["M9", 27.232, 312.107],
  ["M9", 27.232, 313.773],
  ["M9", 27.232, 315.440],
  ["M9", 27.232, 317.107],
  ["M9", 27.232, 318.773],
  ["M9", 27.232, 320.440],
  ["M9", 27.232, 322.107],
  ["M9", 27.232, 323.773],
  ["M9", 27.232, 325.440],
  ["M9", 27.232, 327.107],
  ["M9", 16.432, 308.773],
  ["M9", 16.432, 310.440],
  ["M9", 16.432, 312.107],
  ["M9", 16.432, 313.773],
  ["M9", 16.432, 315.440],
  ["M9", 16.432, 317.107],
  ["M9", 16.432, 318.773],
  ["M9", 16.432, 320.440],
  ["M9", 16.432, 322.107],
  ["M9", 16.432, 323.773],
  ["M9", 16.432, 325.440],
  ["M9", 16.432, 327.107],
  ["M9", 124.432, 308.773],
  ["M9", 124.432, 310.440],
  ["M9", 124.432, 312.107],
  ["M9", 124.432, 313.773],
  ["M9", 124.432, 315.440],
  ["M9", 124.432, 317.107],
  ["M9", 124.432, 318.773],
  ["M9", 124.432, 320.440],
  ["M9", 124.432, 322.107],
  ["M9", 124.432, 323.773],
  ["M9", 124.432, 325.440],
  ["M9", 124.432, 327.107],
  ["M9", 113.632, 308.773],
  ["M9", 113.632, 310.440],
  ["M9", 113.632, 312.107],
  ["M9", 113.632, 313.773],
  ["M9", 113.632, 315.440],
  ["M9", 113.632, 317.107],
  ["M9", 113.632, 318.773],
  ["M9", 113.632, 320.440],
  ["M9", 113.632, 322.107],
  ["M9", 113.632, 323.773],
  ["M9", 113.632, 325.440],
  ["M9", 113.632, 327.107],
  ["M9", 231.704, 308.773],
  ["M9", 231.704, 310.440],
  ["M9", 231.704, 312.107],
  ["M9", 231.704, 313.773],
  ["M9", 231.704, 315.440],
  ["M9", 231.704, 317.107],
  ["M9", 231.704, 318.773],
  ["M9", 231.704, 320.440],
  ["M9", 231.704, 322.107],
  ["M9", 231.704, 323.773],
  ["M9", 231.704, 325.440],
  ["M9", 231.704, 327.107],
  ["M9", 221.632, 308.773],
  ["M9", 221.632, 310.440],
  ["M9", 221.632, 312.107],
  ["M9", 221.632, 313.773],
  ["M9", 221.632, 315.440],
  ["M9", 221.632, 317.107],
  ["M9", 221.632, 318.773],
  ["M9", 221.632, 320.440],
  ["M9", 221.632, 322.107],
  ["M9", 221.632, 323.773],
  ["M9", 221.632, 325.440],
  ["M9", 221.632, 327.107],
  ["M9", 329.632, 308.773],
  ["M9", 329.632, 310.440],
  ["M9", 329.632, 312.107],
  ["M9", 329.632, 313.773],
  ["M9", 329.632, 315.440],
  ["M9", 329.632, 317.107],
  ["M9", 329.632, 318.773],
  ["M9", 329.632, 320.440],
  ["M9", 329.632, 322.107],
  ["M9", 329.632, 323.773],
  ["M9", 329.632, 325.440],
  ["M9", 329.632, 327.107],
  ["M9", 318.832, 308.773],
  ["M9", 318.832, 310.440],
  ["M9", 318.832, 312.107],
  ["M9", 318.832, 313.773],
  ["M9", 318.832, 315.440],
  ["M9", 318.832, 317.107],
  ["M9", 318.832, 318.773],
  ["M9", 318.832, 320.440],
  ["M9", 318.832, 322.107],
  ["M9", 318.832, 323.773],
  ["M9", 318.832, 325.440],
  ["M9", 318.832, 327.107]
]
sources.VSS = [
  ["M9", 78.032, 8.773],
  ["M9", 78.032, 10.440],
  ["M9", 78.032, 12.107],
  ["M9", 78.032, 13.773],
  ["M9", 78.032, 15.440],
  ["M9", 78.032, 17.107],
  ["M9", 78.032, 18.773],
  ["M9", 78.032, 20.440],
  ["M9", 78.032, 22.107],
  ["M9", 78.032, 23.773],
  ["M9", 78.032, 25.440],
  ["M9", 78.032, 27.107],
  ["M9", 67.232, 8.773],
  ["M9", 67.232, 10.440],
  ["M9", 67.232, 12.107],
  ["M9", 67.232, 13.773],
  ["M9", 67.232, 15.440],
  ["M9", 67.232, 17.107],
  ["M9", 67.232, 18.773],
  ["M9", 67.232, 20.440],
  ["M9", 67.232, 22.107],
  ["M9", 67.232, 23.773],
  ["M9", 67.232, 25.440],
  ["M9", 67.232, 27.107],
  ["M9", 175.232, 8.773],
  ["M9", 175.232, 10.440],
  ["M9", 175.232, 12.107],
  ["M9", 175.232, 13.773],
  ["M9", 175.232, 15.440],
  ["M9", 175.232, 17.107],
  ["M9", 175.232, 18.773],
  ["M9", 175.232, 20.440],
  ["M9", 175.232, 22.107],
  ["M9", 175.232, 23.773],
  ["M9", 175.232, 25.440],
  ["M9", 175.232, 27.107],
  ["M9", 164.432, 8.773],
  ["M9", 164.432, 10.440],
  ["M9", 164.432, 12.107],
  ["M9", 164.432, 13.773],
  ["M9", 164.432, 15.440],
  ["M9", 164.432, 17.107],
  ["M9", 164.432, 18.773],
  ["M9", 164.432, 20.440],
  ["M9", 164.432, 22.107],
  ["M9", 164.432, 23.773],
  ["M9", 164.432, 25.440],
  ["M9", 164.432, 27.107],
  ["M9", 272.432, 8.773],
  ["M9", 272.432, 10.440],
  ["M9", 272.432, 12.107],
  ["M9", 272.432, 13.773],
  ["M9", 272.432, 15.440],
  ["M9", 272.432, 17.107],
  ["M9", 272.432, 18.773],
  ["M9", 272.432, 20.440],
  ["M9", 272.432, 22.107],
  ["M9", 272.432, 23.773],
  ["M9", 272.432, 25.440],
  ["M9", 272.432, 27.107],
  ["M9", 262.104, 8.773],
  ["M9", 262.104, 10.440],
  ["M9", 262.104, 12.107],
  ["M9", 262.104, 13.773],
  ["M9", 262.104, 15.440],
  ["M9", 262.104, 17.107],
  ["M9", 262.104, 18.773],
  ["M9", 262.104, 20.440],
  ["M9", 262.104, 22.107],
  ["M9", 262.104, 23.773],
  ["M9", 262.104, 25.440],
  ["M9", 262.104, 27.107],
  ["M9", 380.432, 8.773],
  ["M9", 380.432, 10.440],
  ["M9", 380.432, 12.107],
  ["M9", 380.432, 13.773],
  ["M9", 380.432, 15.440],
  ["M9", 380.432, 17.107],
  ["M9", 380.432, 18.773],
  ["M9", 380.432, 20.440],
  ["M9", 380.432, 22.107],
  ["M9", 380.432, 23.773],
  ["M9", 380.432, 25.440],
  ["M9", 380.432, 27.107],
  ["M9", 369.632, 8.773],
  ["M9", 369.632, 10.440],
  ["M9", 369.632, 12.107],
  ["M9", 369.632, 13.773],
  ["M9", 369.632, 15.440],
  ["M9", 369.632, 17.107],
  ["M9", 369.632, 18.773],
  ["M9", 369.632, 20.440],
  ["M9", 369.632, 22.107],
  ["M9", 369.632, 23.773],
  ["M9", 369.632, 25.440],
  ["M9", 369.632, 27.107],
  ["M9", 24.032, 58.773],
  ["M9", 24.032, 60.440],
  ["M9", 24.032, 62.107],
  ["M9", 24.032, 63.773],
  ["M9", 24.032, 65.440],
  ["M9", 24.032, 67.107],
  ["M9", 24.032, 68.773],
  ["M9", 24.032, 70.440],
  ["M9", 24.032, 72.107],
  ["M9", 24.032, 73.773],
  ["M9", 24.032, 75.440],
  ["M9", 24.032, 77.107],
  ["M9", 13.232, 58.773],
  ["M9", 13.232, 60.440],
  ["M9", 13.232, 62.107],
  ["M9", 13.232, 63.773],
  ["M9", 13.232, 65.440],
  ["M9", 13.232, 67.107],
  ["M9", 13.232, 68.773],
  ["M9", 13.232, 70.440],
  ["M9", 13.232, 72.107],
  ["M9", 13.232, 73.773],
  ["M9", 13.232, 75.440],
  ["M9", 13.232, 77.107],
  ["M9", 131.504, 58.773],
  ["M9", 131.504, 60.440],
  ["M9", 131.504, 62.107],
  ["M9", 131.504, 63.773],
  ["M9", 131.504, 65.440],
  ["M9", 131.504, 67.107],
  ["M9", 131.504, 68.773],
  ["M9", 131.504, 70.440],
  ["M9", 131.504, 72.107],
  ["M9", 131.504, 73.773],
  ["M9", 131.504, 75.440],
  ["M9", 131.504, 77.107],
  ["M9", 121.232, 58.773],
  ["M9", 121.232, 60.440],
  ["M9", 121.232, 62.107],
  ["M9", 121.232, 63.773],
  ["M9", 121.232, 65.440],
  ["M9", 121.232, 67.107],
  ["M9", 121.232, 68.773],
  ["M9", 121.232, 70.440],
  ["M9", 121.232, 72.107],
  ["M9", 121.232, 73.773],
  ["M9", 121.232, 75.440],
  ["M9", 121.232, 77.107],
  ["M9", 229.232, 58.773],
  ["M9", 229.232, 60.440],
  ["M9", 229.232, 62.107],
  ["M9", 229.232, 63.773],
  ["M9", 229.232, 65.440],
  ["M9", 229.232, 67.107],
  ["M9", 229.232, 68.773],
  ["M9", 229.232, 70.440],
  ["M9", 229.232, 72.107],
  ["M9", 229.232, 73.773],
  ["M9", 229.232, 75.440],
  ["M9", 229.232, 77.107],
  ["M9", 218.432, 58.773],
  ["M9", 218.432, 60.440],
  ["M9", 218.432, 62.107],
  ["M9", 218.432, 63.773],
  ["M9", 218.432, 65.440],
  ["M9", 218.432, 67.107],
  ["M9", 218.432, 68.773],
  ["M9", 218.432, 70.440],
  ["M9", 218.432, 72.107],
  ["M9", 218.432, 73.773],
  ["M9", 218.432, 75.440],
  ["M9", 218.432, 77.107],
  ["M9", 326.432, 58.773],
  ["M9", 326.432, 60.440],
  ["M9", 326.432, 62.107],
  ["M9", 326.432, 63.773],
  ["M9", 326.432, 65.440],
  ["M9", 326.432, 67.107],
  ["M9", 326.432, 68.773],
  ["M9", 326.432, 70.440],
  ["M9", 326.432, 72.107],
  ["M9", 326.432, 73.773],
  ["M9", 326.432, 75.440],
  ["M9", 326.432, 77.107],
  ["M9", 315.632, 58.773],
  ["M9", 315.632, 60.440],
  ["M9", 315.632, 62.107],
  ["M9", 315.632, 63.773],
  ["M9", 315.632, 65.440],
  ["M9", 315.632, 67.107],
  ["M9", 315.632, 68.773],
  ["M9", 315.632, 70.440],
  ["M9", 315.632, 72.107],
  ["M9", 315.632, 73.773],
  ["M9", 315.632, 75.440],
  ["M9", 315.632, 77.107],
  ["M9", 78.032, 108.773],
  ["M9", 78.032, 110.440],
  ["M9", 78.032, 112.107],
  ["M9", 78.032, 113.773],
  ["M9", 78.032, 115.440],
  ["M9", 78.032, 117.107],
  ["M9", 78.032, 118.773],
  ["M9", 78.032, 120.440],
  ["M9", 78.032, 122.107],
  ["M9", 78.032, 123.773],
  ["M9", 78.032, 125.440],
  ["M9", 78.032, 127.107],
  ["M9", 67.232, 108.773],
  ["M9", 67.232, 110.440],
  ["M9", 67.232, 112.107],
  ["M9", 67.232, 113.773],
  ["M9", 67.232, 115.440],
  ["M9", 67.232, 117.107],
  ["M9", 67.232, 118.773],
  ["M9", 67.232, 120.440],
  ["M9", 67.232, 122.107],
  ["M9", 67.232, 123.773],
  ["M9", 67.232, 125.440],
  ["M9", 67.232, 127.107],
  ["M9", 175.232, 108.773],
  ["M9", 175.232, 110.440],
  ["M9", 175.232, 112.107],
  ["M9", 175.232, 113.773],
  ["M9", 175.232, 115.440],
  ["M9", 175.232, 117.107],
  ["M9", 175.232, 118.773],
  ["M9", 175.232, 120.440],
  ["M9", 175.232, 122.107],
  ["M9", 175.232, 123.773],
  ["M9", 175.232, 125.440],
  ["M9", 175.232, 127.107],
  ["M9", 164.432, 108.773],
  ["M9", 164.432, 110.440],
  ["M9", 164.432, 112.107],
  ["M9", 164.432, 113.773],
  ["M9", 164.432, 115.440],
  ["M9", 164.432, 117.107],
  ["M9", 164.432, 118.773],
  ["M9", 164.432, 120.440],
  ["M9", 164.432, 122.107],
  ["M9", 164.432, 123.773],
  ["M9", 164.432, 125.440],
  ["M9", 164.432, 127.107],
  ["M9", 272.432, 108.773],
  ["M9", 272.432, 110.440],
  ["M9", 272.432, 112.107],
  ["M9", 272.432, 113.773],
  ["M9", 272.432, 115.440],
  ["M9", 272.432, 117.107],
  ["M9", 272.432, 118.773],
  ["M9", 272.432, 120.440],
  ["M9", 272.432, 122.107],
  ["M9", 272.432, 123.773],
  ["M9", 272.432, 125.440],
  ["M9", 272.432, 127.107],
  ["M9", 262.104, 108.773],
  ["M9", 262.104, 110.440],
  ["M9", 262.104, 112.107],
  ["M9", 262.104, 113.773],
  ["M9", 262.104, 115.440],
  ["M9", 262.104, 117.107],
  ["M9", 262.104, 118.773],
  ["M9", 262.104, 120.440],
  ["M9", 262.104, 122.107],
  ["M9", 262.104, 123.773],
  ["M9", 262.104, 125.440],
  ["M9", 262.104, 127.107],
  ["M9", 380.432, 108.773],
  ["M9", 380.432, 110.440],
  ["M9", 380.432, 112.107],
  ["M9", 380.432, 113.773],
  ["M9", 380.432, 115.440],
  ["M9", 380.432, 117.107],
  ["M9", 380.432, 118.773],
  ["M9", 380.432, 120.440],
  ["M9", 380.432, 122.107],
  ["M9", 380.432, 123.773],
  ["M9", 380.432, 125.440],
  ["M9", 380.432, 127.107],
  ["M9", 369.632, 108.773],
  ["M9", 369.632, 110.440],
  ["M9", 369.632, 112.107],
  ["M9", 369.632, 113.773],
  ["M9", 369.632, 115.440],
  ["M9", 369.632, 117.107],
  ["M9", 369.632, 118.773],
  ["M9", 369.632, 120.440],
  ["M9", 369.632, 122.107],
  ["M9", 369.632, 123.773],
  ["M9", 369.632, 125.440],
  ["M9", 369.632, 127.107],
  ["M9", 24.032, 158.773],
  ["M9", 24.032, 160.440],
  ["M9", 24.032, 162.107],
  ["M9", 24.032, 163.773],
  ["M9", 24.032, 165.440],
  ["M9", 24.032, 167.107],
  ["M9", 24.032, 168.773],
  ["M9", 24.032, 170.440],
  ["M9", 24.032, 172.107],
  ["M9", 24.032, 173.773],
  ["M9", 24.032, 175.440],
  ["M9", 24.032, 177.107],
  ["M9", 13.232, 158.773],
  ["M9", 13.232, 160.440],
  ["M9", 13.232, 162.107],
  ["M9", 13.232, 163.773],
  ["M9", 13.232, 165.440],
  ["M9", 13.232, 167.107],
  ["M9", 13.232, 168.773],
  ["M9", 13.232, 170.440],
  ["M9", 13.232, 172.107],
  ["M9", 13.232, 173.773],
  ["M9", 13.232, 175.440],
  ["M9", 13.232, 177.107],
  ["M9", 131.504, 158.773],
  ["M9", 131.504, 160.440],
  ["M9", 131.504, 162.107],
  ["M9", 131.504, 163.773],
  ["M9", 131.504, 165.440],
  ["M9", 131.504, 167.107],
  ["M9", 131.504, 168.773],
  ["M9", 131.504, 170.440],
  ["M9", 131.504, 172.107],
  ["M9", 131.504, 173.773],
  ["M9", 131.504, 175.440],
  ["M9", 131.504, 177.107],
  ["M9", 121.232, 158.773],
  ["M9", 121.232, 160.440],
  ["M9", 121.232, 162.107],
  ["M9", 121.232, 163.773],
  ["M9", 121.232, 165.440],
  ["M9", 121.232, 167.107],
  ["M9", 121.232, 168.773],
  ["M9", 121.232, 170.440],
  ["M9", 121.232, 172.107],
  ["M9", 121.232, 173.773],
  ["M9", 121.232, 175.440],
  ["M9", 121.232, 177.107],
  ["M9", 229.232, 158.773],
  ["M9", 229.232, 160.440],
  ["M9", 229.232, 162.107],
  ["M9", 229.232, 163.773],
  ["M9", 229.232, 165.440],
  ["M9", 229.232, 167.107],
  ["M9", 229.232, 168.773],
  ["M9", 229.232, 170.440],
  ["M9", 229.232, 172.107],
  ["M9", 229.232, 173.773],
  ["M9", 229.232, 175.440],
  ["M9", 229.232, 177.107],
  ["M9", 218.432, 158.773],
  ["M9", 218.432, 160.440],
  ["M9", 218.432, 162.107],
  ["M9", 218.432, 163.773],
  ["M9", 218.432, 165.440],
  ["M9", 218.432, 167.107],
  ["M9", 218.432, 168.773],
  ["M9", 218.432, 170.440],
  ["M9", 218.432, 172.107],
  ["M9", 218.432, 173.773],
  ["M9", 218.432, 175.440],
  ["M9", 218.432, 177.107],
  ["M9", 326.432, 158.773],
  ["M9", 326.432, 160.440],
  ["M9", 326.432, 162.107],
  ["M9", 326.432, 163.773],
  ["M9", 326.432, 165.440],
  ["M9", 326.432, 167.107],
  ["M9", 326.432, 168.773],
  ["M9", 326.432, 170.440],
  ["M9", 326.432, 172.107],
  ["M9", 326.432, 173.773],
  ["M9", 326.432, 175.440],
  ["M9", 326.432, 177.107],
  ["M9", 315.632, 158.773],
  ["M9", 315.632, 160.440],
  ["M9", 315.632, 162.107],
  ["M9", 315.632, 163.773],
  ["M9", 315.632, 165.440],
  ["M9", 315.632, 167.107],
  ["M9", 315.632, 168.773],
  ["M9", 315.632, 170.440],
  ["M9", 315.632, 172.107],
  ["M9", 315.632, 173.773],
  ["M9", 315.632, 175.440],
  ["M9", 315.632, 177.107],
  ["M9", 78.032, 208.773],
  ["M9", 78.032, 210.440],
  ["M9", 78.032, 212.107],
  ["M9", 78.032, 213.773],
  ["M9", 78.032, 215.440],
  ["M9", 78.032, 217.107],
  ["M9", 78.032, 218.773],
  ["M9", 78.032, 220.440],
  ["M9", 78.032, 222.107],
  ["M9", 78.032, 223.773],
  ["M9", 78.032, 225.440],
  ["M9", 78.032, 227.107],
  ["M9", 67.232, 208.773],
  ["M9", 67.232, 210.440],
  ["M9", 67.232, 212.107],
  ["M9", 67.232, 213.773],
  ["M9", 67.232, 215.440],
  ["M9", 67.232, 217.107],
  ["M9", 67.232, 218.773],
  ["M9", 67.232, 220.440],
  ["M9", 67.232, 222.107],
  ["M9", 67.232, 223.773],
  ["M9", 67.232, 225.440],
  ["M9", 67.232, 227.107],
  ["M9", 175.232, 208.773],
  ["M9", 175.232, 210.440],
  ["M9", 175.232, 212.107],
  ["M9", 175.232, 213.773],
  ["M9", 175.232, 215.440],
  ["M9", 175.232, 217.107],
  ["M9", 175.232, 218.773],
  ["M9", 175.232, 220.440],
  ["M9", 175.232, 222.107],
  ["M9", 175.232, 223.773],
  ["M9", 175.232, 225.440],
  ["M9", 175.232, 227.107],
  ["M9", 164.432, 208.773],
  ["M9", 164.432, 210.440],
  ["M9", 164.432, 212.107],
  ["M9", 164.432, 213.773],
  ["M9", 164.432, 215.440],
  ["M9", 164.432, 217.107],
  ["M9", 164.432, 218.773],
  ["M9", 164.432, 220.440],
  ["M9", 164.432, 222.107],
  ["M9", 164.432, 223.773],
  ["M9", 164.432, 225.440],
  ["M9", 164.432, 227.107],
  ["M9", 272.432, 208.773],
  ["M9", 272.432, 210.440],
  ["M9", 272.432, 212.107],
  ["M9", 272.432, 213.773],
  ["M9", 272.432, 215.440],
  ["M9", 272.432, 217.107],
  ["M9", 272.432, 218.773],
  ["M9", 272.432, 220.440],
  ["M9", 272.432, 222.107],
  ["M9", 272.432, 223.773],
  ["M9", 272.432, 225.440],
  ["M9", 272.432, 227.107],
  ["M9", 262.104, 208.773],
  ["M9", 262.104, 210.440],
  ["M9", 262.104, 212.107],
  ["M9", 262.104, 213.773],
  ["M9", 262.104, 215.440],
  ["M9", 262.104, 217.107],
  ["M9", 262.104, 218.773],
  ["M9", 262.104, 220.440],
  ["M9", 262.104, 222.107],
  ["M9", 262.104, 223.773],
  ["M9", 262.104, 225.440],
  ["M9", 262.104, 227.107],
  ["M9", 380.432, 208.773],
  ["M9", 380.432, 210.440],
  ["M9", 380.432, 212.107],
  ["M9", 380.432, 213.773],
  ["M9", 380.432, 215.440],
  ["M9", 380.432, 217.107],
  ["M9", 380.432, 218.773],
  ["M9", 380.432, 220.440],
  ["M9", 380.432, 222.107],
  ["M9", 380.432, 223.773],
  ["M9", 380.432, 225.440],
  ["M9", 380.432, 227.107],
  ["M9", 369.632, 208.773],
  ["M9", 369.632, 210.440],
  ["M9", 369.632, 212.107],
  ["M9", 369.632, 213.773],
  ["M9", 369.632, 215.440],
  ["M9", 369.632, 217.107],
  ["M9", 369.632, 218.773],
  ["M9", 369.632, 220.440],
  ["M9", 369.632, 222.107],
  ["M9", 369.632, 223.773],
  ["M9", 369.632, 225.440],
  ["M9", 369.632, 227.107],
  ["M9", 24.032, 258.773],
  ["M9", 24.032, 260.440],
  ["M9", 24.032, 262.107],
  ["M9", 24.032, 263.773],
  ["M9", 24.032, 265.440],
  ["M9", 24.032, 267.107],
  ["M9", 24.032, 268.773],
  ["M9", 24.032, 270.440],
  ["M9", 24.032, 272.107],
  ["M9", 24.032, 273.773],
  ["M9", 24.032, 275.440],
  ["M9", 24.032, 277.107],
  ["M9", 13.232, 258.773],
  ["M9", 13.232, 260.440],
  ["M9", 13.232, 262.107],
  ["M9", 13.232, 263.773],
  ["M9", 13.232, 265.440],
  ["M9", 13.232, 267.107],
  ["M9", 13.232, 268.773],
  ["M9", 13.232, 270.440],
  ["M9", 13.232, 272.107],
  ["M9", 13.232, 273.773],
  ["M9", 13.232, 275.440],
  ["M9", 13.232, 277.107],
  ["M9", 131.504, 258.773],
  ["M9", 131.504, 260.440],
  ["M9", 131.504, 262.107],
  ["M9", 131.504, 263.773],
  ["M9", 131.504, 265.440],
  ["M9", 131.504, 267.107],
  ["M9", 131.504, 268.773],
  ["M9", 131.504, 270.440],
  ["M9", 131.504, 272.107],
  ["M9", 131.504, 273.773],
  ["M9", 131.504, 275.440],
  ["M9", 131.504, 277.107],
  ["M9", 121.232, 258.773],
  ["M9", 121.232, 260.440],
  ["M9", 121.232, 262.107],
  ["M9", 121.232, 263.773],
  ["M9", 121.232, 265.440],
  ["M9", 121.232, 267.107],
  ["M9", 121.232, 268.773],
  ["M9", 121.232, 270.440],
  ["M9", 121.232, 272.107],
  ["M9", 121.232, 273.773],
  ["M9", 121.232, 275.440],
  ["M9", 121.232, 277.107],
  ["M9", 229.232, 258.773],
  ["M9", 229.232, 260.440],
  ["M9", 229.232, 262.107],
  ["M9", 229.232, 263.773],
  ["M9", 229.232, 265.440],
  ["M9", 229.232, 267.107],
  ["M9", 229.232, 268.773],
  ["M9", 229.232, 270.440],
  ["M9", 229.232, 272.107],
  ["M9", 229.232, 273.773],
  ["M9", 229.232, 275.440],
  ["M9", 229.232, 277.107],
  ["M9", 218.432, 258.773],
  ["M9", 218.432, 260.440],
  ["M9", 218.432, 262.107],
  ["M9", 218.432, 263.773],
  ["M9", 218.432, 265.440],
  ["M9", 218.432, 267.107],
  ["M9", 218.432, 268.773],
  ["M9", 218.432, 270.440],
  ["M9", 218.432, 272.107],
  ["M9", 218.432, 273.773],
  ["M9", 218.432, 275.440],
  ["M9", 218.432, 277.107],
  ["M9", 326.432, 258.773],
  ["M9", 326.432, 260.440],
  ["M9", 326.432, 262.107],
  ["M9", 326.432, 263.773],
  ["M9", 326.432, 265.440],
  ["M9", 326.432, 267.107],
  ["M9", 326.432, 268.773],
  ["M9", 326.432, 270.440],
  ["M9", 326.432, 272.107],
  ["M9", 326.432, 273.773],
  ["M9", 326.432, 275.440],
  ["M9", 326.432, 277.107],
  ["M9", 315.632, 258.773],
  ["M9", 315.632, 260.440],
  ["M9", 315.632, 262.107],
  ["M9", 315.632, 263.773],
  ["M9", 315.632, 265.440],
  ["M9", 315.632, 267.107],
  ["M9", 315.632, 268.773],
  ["M9", 315.632, 270.440],
  ["M9", 315.632, 272.107],
  ["M9", 315.632, 273.773],
  ["M9", 315.632, 275.440],
  ["M9", 315.632, 277.107],
  ["M9", 78.032, 308.773],
  ["M9", 78.032, 310.440],
  ["M9", 78.032, 312.107],
  ["M9", 78.032, 313.773],
  ["M9", 78.032, 315.440],
  ["M9", 78.032, 317.107],
  ["M9", 78.032, 318.773],
  ["M9", 78.032, 320.440],
  ["M9", 78.032, 322.107],
  ["M9", 78.032, 323.773],
  ["M9", 78.032, 325.440],
  ["M9", 78.032, 327.107],
  ["M9", 67.232, 308.773],
  ["M9", 67.232, 310.440],
  ["M9", 67.232, 312.107],
  ["M9", 67.232, 313.773],
  ["M9", 67.232, 315.440],
  ["M9", 67.232, 317.107],
  ["M9", 67.232, 318.773],
  ["M9", 67.232, 320.440],
  ["M9", 67.232, 322.107],
  ["M9", 67.232, 323.773],
  ["M9", 67.232, 325.440],
  ["M9", 67.232, 327.107],
  ["M9", 175.232, 308.773],
  ["M9", 175.232, 310.440],
  ["M9", 175.232, 312.107],
  ["M9", 175.232, 313.773],
  ["M9", 175.232, 315.440],
  ["M9", 175.232, 317.107],
  ["M9", 175.232, 318.773],
  ["M9", 175.232, 320.440],
  ["M9", 175.232, 322.107],
  ["M9", 175.232, 323.773],
  ["M9", 175.232, 325.440],
  ["M9", 175.232, 327.107],
  ["M9", 164.432, 308.773],
  ["M9", 164.432, 310.440],
  ["M9", 164.432, 312.107],
  ["M9", 164.432, 313.773],
  ["M9", 164.432, 315.440],
  ["M9", 164.432, 317.107],
  ["M9", 164.432, 318.773],
  ["M9", 164.432, 320.440],
  ["M9", 164.432, 322.107],
  ["M9", 164.432, 323.773],
  ["M9", 164.432, 325.440],
  ["M9", 164.432, 327.107],
  ["M9", 272.432, 308.773],
  ["M9", 272.432, 310.440],
  ["M9", 272.432, 312.107],
  ["M9", 272.432, 313.773],
  ["M9", 272.432, 315.440],
  ["M9", 272.432, 317.107],
  ["M9", 272.432, 318.773],
  ["M9", 272.432, 320.440],
  ["M9", 272.432, 322.107],
  ["M9", 272.432, 323.773],
  ["M9", 272.432, 325.440],
  ["M9", 272.432, 327.107],
  ["M9", 262.104, 308.773],
  ["M9", 262.104, 310.440],
  ["M9", 262.104, 312.107],
  ["M9", 262.104, 313.773],
  ["M9", 262.104, 315.440],
  ["M9", 262.104, 317.107],
  ["M9", 262.104, 318.773],
  ["M9", 262.104, 320.440],
  ["M9", 262.104, 322.107],
  ["M9", 262.104, 323.773],
  ["M9", 262.104, 325.440],
  ["M9", 262.104, 327.107],
  ["M9", 380.432, 308.773],
  ["M9", 380.432, 310.440],
  ["M9", 380.432, 312.107],
  ["M9", 380.432, 313.773],
  ["M9", 380.432, 315.440],
  ["M9", 380.432, 317.107],
  ["M9", 380.432, 318.773],
  ["M9", 380.432, 320.440],
  ["M9", 380.432, 322.107],
  ["M9", 380.432, 323.773],
  ["M9", 380.432, 325.440],
  ["M9", 380.432, 327.107],
  ["M9", 369.632, 308.773],
  ["M9", 369.632, 310.440],
  ["M9", 369.632, 312.107],
  ["M9", 369.632, 313.773],
  ["M9", 369.632, 315.440],
  ["M9", 369.632, 317.107],
  ["M9", 369.632, 318.773],
  ["M9", 369.632, 320.440],
  ["M9", 369.632, 322.107],
  ["M9", 369.632, 323.773],
  ["M9", 369.632, 325.440],
  ["M9", 369.632, 327.107]
]
