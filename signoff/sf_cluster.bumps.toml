# Bump feed points of sf_cluster, written by scripts/bump_sources.tcl from the top's power grid
# 8 x 7 bumps at 50 um, 20 um pads, from 25.664, 20.100 um
[power]
sources.VDD = [
  ["M9", 27.232, 10.933],
  ["M9", 27.232, 12.600],
  ["M9", 27.232, 14.267],
  ["M9", 27.232, 15.933],
  ["M9", 27.232, 17.600],
  ["M9", 27.232, 19.267],
  ["M9", 27.232, 20.933],
  ["M9", 27.232, 22.600],
  ["M9", 27.232, 24.267],
  ["M9", 27.232, 25.933],
  ["M9", 27.232, 27.600],
  ["M9", 27.232, 29.267],
  ["M9", 16.448, 10.933],
  ["M9", 16.448, 12.600],
  ["M9", 16.448, 14.267],
  ["M9", 16.448, 15.933],
  ["M9", 16.448, 17.600],
  ["M9", 16.448, 19.267],
  ["M9", 16.448, 20.933],
  ["M9", 16.448, 22.600],
  ["M9", 16.448, 24.267],
  ["M9", 16.448, 25.933],
  ["M9", 16.448, 27.600],
  ["M9", 16.448, 29.267],
  ["M9", 135.048, 10.933],
  ["M9", 135.048, 12.600],
  ["M9", 135.048, 14.267],
  ["M9", 135.048, 15.933],
  ["M9", 135.048, 17.600],
  ["M9", 135.048, 19.267],
  ["M9", 135.048, 20.933],
  ["M9", 135.048, 22.600],
  ["M9", 135.048, 24.267],
  ["M9", 135.048, 25.933],
  ["M9", 135.048, 27.600],
  ["M9", 135.048, 29.267],
  ["M9", 124.432, 10.933],
  ["M9", 124.432, 12.600],
  ["M9", 124.432, 14.267],
  ["M9", 124.432, 15.933],
  ["M9", 124.432, 17.600],
  ["M9", 124.432, 19.267],
  ["M9", 124.432, 20.933],
  ["M9", 124.432, 22.600],
  ["M9", 124.432, 24.267],
  ["M9", 124.432, 25.933],
  ["M9", 124.432, 27.600],
  ["M9", 124.432, 29.267],
  ["M9", 232.432, 10.933],
  ["M9", 232.432, 12.600],
  ["M9", 232.432, 14.267],
  ["M9", 232.432, 15.933],
  ["M9", 232.432, 17.600],
  ["M9", 232.432, 19.267],
  ["M9", 232.432, 20.933],
  ["M9", 232.432, 22.600],
  ["M9", 232.432, 24.267],
  ["M9", 232.432, 25.933],
  ["M9", 232.432, 27.600],
  ["M9", 232.432, 29.267],
  ["M9", 221.632, 10.933],
  ["M9", 221.632, 12.600],
  ["M9", 221.632, 14.267],
  ["M9", 221.632, 15.933],
  ["M9", 221.632, 17.600],
  ["M9", 221.632, 19.267],
  ["M9", 221.632, 20.933],
  ["M9", 221.632, 22.600],
  ["M9", 221.632, 24.267],
  ["M9", 221.632, 25.933],
  ["M9", 221.632, 27.600],
  ["M9", 221.632, 29.267],
  ["M9", 329.632, 10.933],
  ["M9", 329.632, 12.600],
  ["M9", 329.632, 14.267],
  ["M9", 329.632, 15.933],
  ["M9", 329.632, 17.600],
  ["M9", 329.632, 19.267],
  ["M9", 329.632, 20.933],
  ["M9", 329.632, 22.600],
  ["M9", 329.632, 24.267],
  ["M9", 329.632, 25.933],
  ["M9", 329.632, 27.600],
  ["M9", 329.632, 29.267],
  ["M9", 318.832, 10.933],
  ["M9", 318.832, 12.600],
  ["M9", 318.832, 14.267],
  ["M9", 318.832, 15.933],
  ["M9", 318.832, 17.600],
  ["M9", 318.832, 19.267],
  ["M9", 318.832, 20.933],
  ["M9", 318.832, 22.600],
  ["M9", 318.832, 24.267],
  ["M9", 318.832, 25.933],
  ["M9", 318.832, 27.600],
  ["M9", 318.832, 29.267],
  ["M9", 81.232, 60.933],
  ["M9", 81.232, 62.600],
  ["M9", 81.232, 64.267],
  ["M9", 81.232, 65.933],
  ["M9", 81.232, 67.600],
  ["M9", 81.232, 69.267],
  ["M9", 81.232, 70.933],
  ["M9", 81.232, 72.600],
  ["M9", 81.232, 74.267],
  ["M9", 81.232, 75.933],
  ["M9", 81.232, 77.600],
  ["M9", 81.232, 79.267],
  ["M9", 70.432, 60.933],
  ["M9", 70.432, 62.600],
  ["M9", 70.432, 64.267],
  ["M9", 70.432, 65.933],
  ["M9", 70.432, 67.600],
  ["M9", 70.432, 69.267],
  ["M9", 70.432, 70.933],
  ["M9", 70.432, 72.600],
  ["M9", 70.432, 74.267],
  ["M9", 70.432, 75.933],
  ["M9", 70.432, 77.600],
  ["M9", 70.432, 79.267],
  ["M9", 178.432, 60.933],
  ["M9", 178.432, 62.600],
  ["M9", 178.432, 64.267],
  ["M9", 178.432, 65.933],
  ["M9", 178.432, 67.600],
  ["M9", 178.432, 69.267],
  ["M9", 178.432, 70.933],
  ["M9", 178.432, 72.600],
  ["M9", 178.432, 74.267],
  ["M9", 178.432, 75.933],
  ["M9", 178.432, 77.600],
  ["M9", 178.432, 79.267],
  ["M9", 167.632, 60.933],
  ["M9", 167.632, 62.600],
  ["M9", 167.632, 64.267],
  ["M9", 167.632, 65.933],
  ["M9", 167.632, 67.600],
  ["M9", 167.632, 69.267],
  ["M9", 167.632, 70.933],
  ["M9", 167.632, 72.600],
  ["M9", 167.632, 74.267],
  ["M9", 167.632, 75.933],
  ["M9", 167.632, 77.600],
  ["M9", 167.632, 79.267],
  ["M9", 285.648, 60.933],
  ["M9", 285.648, 62.600],
  ["M9", 285.648, 64.267],
  ["M9", 285.648, 65.933],
  ["M9", 285.648, 67.600],
  ["M9", 285.648, 69.267],
  ["M9", 285.648, 70.933],
  ["M9", 285.648, 72.600],
  ["M9", 285.648, 74.267],
  ["M9", 285.648, 75.933],
  ["M9", 285.648, 77.600],
  ["M9", 285.648, 79.267],
  ["M9", 275.632, 60.933],
  ["M9", 275.632, 62.600],
  ["M9", 275.632, 64.267],
  ["M9", 275.632, 65.933],
  ["M9", 275.632, 67.600],
  ["M9", 275.632, 69.267],
  ["M9", 275.632, 70.933],
  ["M9", 275.632, 72.600],
  ["M9", 275.632, 74.267],
  ["M9", 275.632, 75.933],
  ["M9", 275.632, 77.600],
  ["M9", 275.632, 79.267],
  ["M9", 383.632, 60.933],
  ["M9", 383.632, 62.600],
  ["M9", 383.632, 64.267],
  ["M9", 383.632, 65.933],
  ["M9", 383.632, 67.600],
  ["M9", 383.632, 69.267],
  ["M9", 383.632, 70.933],
  ["M9", 383.632, 72.600],
  ["M9", 383.632, 74.267],
  ["M9", 383.632, 75.933],
  ["M9", 383.632, 77.600],
  ["M9", 383.632, 79.267],
  ["M9", 372.832, 60.933],
  ["M9", 372.832, 62.600],
  ["M9", 372.832, 64.267],
  ["M9", 372.832, 65.933],
  ["M9", 372.832, 67.600],
  ["M9", 372.832, 69.267],
  ["M9", 372.832, 70.933],
  ["M9", 372.832, 72.600],
  ["M9", 372.832, 74.267],
  ["M9", 372.832, 75.933],
  ["M9", 372.832, 77.600],
  ["M9", 372.832, 79.267],
  ["M9", 27.232, 110.933],
  ["M9", 27.232, 112.600],
  ["M9", 27.232, 114.267],
  ["M9", 27.232, 115.933],
  ["M9", 27.232, 117.600],
  ["M9", 27.232, 119.267],
  ["M9", 27.232, 120.933],
  ["M9", 27.232, 122.600],
  ["M9", 27.232, 124.267],
  ["M9", 27.232, 125.933],
  ["M9", 27.232, 127.600],
  ["M9", 27.232, 129.267],
  ["M9", 16.448, 110.933],
  ["M9", 16.448, 112.600],
  ["M9", 16.448, 114.267],
  ["M9", 16.448, 115.933],
  ["M9", 16.448, 117.600],
  ["M9", 16.448, 119.267],
  ["M9", 16.448, 120.933],
  ["M9", 16.448, 122.600],
  ["M9", 16.448, 124.267],
  ["M9", 16.448, 125.933],
  ["M9", 16.448, 127.600],
  ["M9", 16.448, 129.267],
  ["M9", 135.048, 110.933],
  ["M9", 135.048, 112.600],
  ["M9", 135.048, 114.267],
  ["M9", 135.048, 115.933],
  ["M9", 135.048, 117.600],
  ["M9", 135.048, 119.267],
  ["M9", 135.048, 120.933],
  ["M9", 135.048, 122.600],
  ["M9", 135.048, 124.267],
  ["M9", 135.048, 125.933],
  ["M9", 135.048, 127.600],
  ["M9", 135.048, 129.267],
  ["M9", 124.432, 110.933],
  ["M9", 124.432, 112.600],
  ["M9", 124.432, 114.267],
  ["M9", 124.432, 115.933],
  ["M9", 124.432, 117.600],
  ["M9", 124.432, 119.267],
  ["M9", 124.432, 120.933],
  ["M9", 124.432, 122.600],
  ["M9", 124.432, 124.267],
  ["M9", 124.432, 125.933],
  ["M9", 124.432, 127.600],
  ["M9", 124.432, 129.267],
  ["M9", 232.432, 110.933],
  ["M9", 232.432, 112.600],
  ["M9", 232.432, 114.267],
  ["M9", 232.432, 115.933],
  ["M9", 232.432, 117.600],
  ["M9", 232.432, 119.267],
  ["M9", 232.432, 120.933],
  ["M9", 232.432, 122.600],
  ["M9", 232.432, 124.267],
  ["M9", 232.432, 125.933],
  ["M9", 232.432, 127.600],
  ["M9", 232.432, 129.267],
  ["M9", 221.632, 110.933],
  ["M9", 221.632, 112.600],
  ["M9", 221.632, 114.267],
  ["M9", 221.632, 115.933],
  ["M9", 221.632, 117.600],
  ["M9", 221.632, 119.267],
  ["M9", 221.632, 120.933],
  ["M9", 221.632, 122.600],
  ["M9", 221.632, 124.267],
  ["M9", 221.632, 125.933],
  ["M9", 221.632, 127.600],
  ["M9", 221.632, 129.267],
  ["M9", 329.632, 110.933],
  ["M9", 329.632, 112.600],
  ["M9", 329.632, 114.267],
  ["M9", 329.632, 115.933],
  ["M9", 329.632, 117.600],
  ["M9", 329.632, 119.267],
  ["M9", 329.632, 120.933],
  ["M9", 329.632, 122.600],
  ["M9", 329.632, 124.267],
  ["M9", 329.632, 125.933],
  ["M9", 329.632, 127.600],
  ["M9", 329.632, 129.267],
  ["M9", 318.832, 110.933],
  ["M9", 318.832, 112.600],
  ["M9", 318.832, 114.267],
  ["M9", 318.832, 115.933],
  ["M9", 318.832, 117.600],
  ["M9", 318.832, 119.267],
  ["M9", 318.832, 120.933],
  ["M9", 318.832, 122.600],
  ["M9", 318.832, 124.267],
  ["M9", 318.832, 125.933],
  ["M9", 318.832, 127.600],
  ["M9", 318.832, 129.267],
  ["M9", 81.232, 160.933],
  ["M9", 81.232, 162.600],
  ["M9", 81.232, 164.267],
  ["M9", 81.232, 165.933],
  ["M9", 81.232, 167.600],
  ["M9", 81.232, 169.267],
  ["M9", 81.232, 170.933],
  ["M9", 81.232, 172.600],
  ["M9", 81.232, 174.267],
  ["M9", 81.232, 175.933],
  ["M9", 81.232, 177.600],
  ["M9", 81.232, 179.267],
  ["M9", 70.432, 160.933],
  ["M9", 70.432, 162.600],
  ["M9", 70.432, 164.267],
  ["M9", 70.432, 165.933],
  ["M9", 70.432, 167.600],
  ["M9", 70.432, 169.267],
  ["M9", 70.432, 170.933],
  ["M9", 70.432, 172.600],
  ["M9", 70.432, 174.267],
  ["M9", 70.432, 175.933],
  ["M9", 70.432, 177.600],
  ["M9", 70.432, 179.267],
  ["M9", 178.432, 160.933],
  ["M9", 178.432, 162.600],
  ["M9", 178.432, 164.267],
  ["M9", 178.432, 165.933],
  ["M9", 178.432, 167.600],
  ["M9", 178.432, 169.267],
  ["M9", 178.432, 170.933],
  ["M9", 178.432, 172.600],
  ["M9", 178.432, 174.267],
  ["M9", 178.432, 175.933],
  ["M9", 178.432, 177.600],
  ["M9", 178.432, 179.267],
  ["M9", 167.632, 160.933],
  ["M9", 167.632, 162.600],
  ["M9", 167.632, 164.267],
  ["M9", 167.632, 165.933],
  ["M9", 167.632, 167.600],
  ["M9", 167.632, 169.267],
  ["M9", 167.632, 170.933],
  ["M9", 167.632, 172.600],
  ["M9", 167.632, 174.267],
  ["M9", 167.632, 175.933],
  ["M9", 167.632, 177.600],
  ["M9", 167.632, 179.267],
  ["M9", 285.648, 160.933],
  ["M9", 285.648, 162.600],
  ["M9", 285.648, 164.267],
  ["M9", 285.648, 165.933],
  ["M9", 285.648, 167.600],
  ["M9", 285.648, 169.267],
  ["M9", 285.648, 170.933],
  ["M9", 285.648, 172.600],
  ["M9", 285.648, 174.267],
  ["M9", 285.648, 175.933],
  ["M9", 285.648, 177.600],
  ["M9", 285.648, 179.267],
  ["M9", 275.632, 160.933],
  ["M9", 275.632, 162.600],
  ["M9", 275.632, 164.267],
  ["M9", 275.632, 165.933],
  ["M9", 275.632, 167.600],
  ["M9", 275.632, 169.267],
  ["M9", 275.632, 170.933],
  ["M9", 275.632, 172.600],
  ["M9", 275.632, 174.267],
  ["M9", 275.632, 175.933],
  ["M9", 275.632, 177.600],
  ["M9", 275.632, 179.267],
  ["M9", 383.632, 160.933],
  ["M9", 383.632, 162.600],
  ["M9", 383.632, 164.267],
  ["M9", 383.632, 165.933],
  ["M9", 383.632, 167.600],
  ["M9", 383.632, 169.267],
  ["M9", 383.632, 170.933],
  ["M9", 383.632, 172.600],
  ["M9", 383.632, 174.267],
  ["M9", 383.632, 175.933],
  ["M9", 383.632, 177.600],
  ["M9", 383.632, 179.267],
  ["M9", 372.832, 160.933],
  ["M9", 372.832, 162.600],
  ["M9", 372.832, 164.267],
  ["M9", 372.832, 165.933],
  ["M9", 372.832, 167.600],
  ["M9", 372.832, 169.267],
  ["M9", 372.832, 170.933],
  ["M9", 372.832, 172.600],
  ["M9", 372.832, 174.267],
  ["M9", 372.832, 175.933],
  ["M9", 372.832, 177.600],
  ["M9", 372.832, 179.267],
  ["M9", 27.232, 210.933],
  ["M9", 27.232, 212.600],
  ["M9", 27.232, 214.267],
  ["M9", 27.232, 215.933],
  ["M9", 27.232, 217.600],
  ["M9", 27.232, 219.267],
  ["M9", 27.232, 220.933],
  ["M9", 27.232, 222.600],
  ["M9", 27.232, 224.267],
  ["M9", 27.232, 225.933],
  ["M9", 27.232, 227.600],
  ["M9", 27.232, 229.267],
  ["M9", 16.448, 210.933],
  ["M9", 16.448, 212.600],
  ["M9", 16.448, 214.267],
  ["M9", 16.448, 215.933],
  ["M9", 16.448, 217.600],
  ["M9", 16.448, 219.267],
  ["M9", 16.448, 220.933],
  ["M9", 16.448, 222.600],
  ["M9", 16.448, 224.267],
  ["M9", 16.448, 225.933],
  ["M9", 16.448, 227.600],
  ["M9", 16.448, 229.267],
  ["M9", 135.048, 210.933],
  ["M9", 135.048, 212.600],
  ["M9", 135.048, 214.267],
  ["M9", 135.048, 215.933],
  ["M9", 135.048, 217.600],
  ["M9", 135.048, 219.267],
  ["M9", 135.048, 220.933],
  ["M9", 135.048, 222.600],
  ["M9", 135.048, 224.267],
  ["M9", 135.048, 225.933],
  ["M9", 135.048, 227.600],
  ["M9", 135.048, 229.267],
  ["M9", 124.432, 210.933],
  ["M9", 124.432, 212.600],
  ["M9", 124.432, 214.267],
  ["M9", 124.432, 215.933],
  ["M9", 124.432, 217.600],
  ["M9", 124.432, 219.267],
  ["M9", 124.432, 220.933],
  ["M9", 124.432, 222.600],
  ["M9", 124.432, 224.267],
  ["M9", 124.432, 225.933],
  ["M9", 124.432, 227.600],
  ["M9", 124.432, 229.267],
  ["M9", 232.432, 210.933],
  ["M9", 232.432, 212.600],
  ["M9", 232.432, 214.267],
  ["M9", 232.432, 215.933],
  ["M9", 232.432, 217.600],
  ["M9", 232.432, 219.267],
  ["M9", 232.432, 220.933],
  ["M9", 232.432, 222.600],
  ["M9", 232.432, 224.267],
  ["M9", 232.432, 225.933],
  ["M9", 232.432, 227.600],
  ["M9", 232.432, 229.267],
  ["M9", 221.632, 210.933],
  ["M9", 221.632, 212.600],
  ["M9", 221.632, 214.267],
  ["M9", 221.632, 215.933],
  ["M9", 221.632, 217.600],
  ["M9", 221.632, 219.267],
  ["M9", 221.632, 220.933],
  ["M9", 221.632, 222.600],
  ["M9", 221.632, 224.267],
  ["M9", 221.632, 225.933],
  ["M9", 221.632, 227.600],
  ["M9", 221.632, 229.267],
  ["M9", 329.632, 210.933],
  ["M9", 329.632, 212.600],
  ["M9", 329.632, 214.267],
  ["M9", 329.632, 215.933],
  ["M9", 329.632, 217.600],
  ["M9", 329.632, 219.267],
  ["M9", 329.632, 220.933],
  ["M9", 329.632, 222.600],
  ["M9", 329.632, 224.267],
  ["M9", 329.632, 225.933],
  ["M9", 329.632, 227.600],
  ["M9", 329.632, 229.267],
  ["M9", 318.832, 210.933],
  ["M9", 318.832, 212.600],
  ["M9", 318.832, 214.267],
  ["M9", 318.832, 215.933],
  ["M9", 318.832, 217.600],
  ["M9", 318.832, 219.267],
  ["M9", 318.832, 220.933],
  ["M9", 318.832, 222.600],
  ["M9", 318.832, 224.267],
  ["M9", 318.832, 225.933],
  ["M9", 318.832, 227.600],
  ["M9", 318.832, 229.267],
  ["M9", 81.232, 260.933],
  ["M9", 81.232, 262.600],
  ["M9", 81.232, 264.267],
  ["M9", 81.232, 265.933],
  ["M9", 81.232, 267.600],
  ["M9", 81.232, 269.267],
  ["M9", 81.232, 270.933],
  ["M9", 81.232, 272.600],
  ["M9", 81.232, 274.267],
  ["M9", 81.232, 275.933],
  ["M9", 81.232, 277.600],
  ["M9", 81.232, 279.267],
  ["M9", 70.432, 260.933],
  ["M9", 70.432, 262.600],
  ["M9", 70.432, 264.267],
  ["M9", 70.432, 265.933],
  ["M9", 70.432, 267.600],
  ["M9", 70.432, 269.267],
  ["M9", 70.432, 270.933],
  ["M9", 70.432, 272.600],
  ["M9", 70.432, 274.267],
  ["M9", 70.432, 275.933],
  ["M9", 70.432, 277.600],
  ["M9", 70.432, 279.267],
  ["M9", 178.432, 260.933],
  ["M9", 178.432, 262.600],
  ["M9", 178.432, 264.267],
  ["M9", 178.432, 265.933],
  ["M9", 178.432, 267.600],
  ["M9", 178.432, 269.267],
  ["M9", 178.432, 270.933],
  ["M9", 178.432, 272.600],
  ["M9", 178.432, 274.267],
  ["M9", 178.432, 275.933],
  ["M9", 178.432, 277.600],
  ["M9", 178.432, 279.267],
  ["M9", 167.632, 260.933],
  ["M9", 167.632, 262.600],
  ["M9", 167.632, 264.267],
  ["M9", 167.632, 265.933],
  ["M9", 167.632, 267.600],
  ["M9", 167.632, 269.267],
  ["M9", 167.632, 270.933],
  ["M9", 167.632, 272.600],
  ["M9", 167.632, 274.267],
  ["M9", 167.632, 275.933],
  ["M9", 167.632, 277.600],
  ["M9", 167.632, 279.267],
  ["M9", 285.648, 260.933],
  ["M9", 285.648, 262.600],
  ["M9", 285.648, 264.267],
  ["M9", 285.648, 265.933],
  ["M9", 285.648, 267.600],
  ["M9", 285.648, 269.267],
  ["M9", 285.648, 270.933],
  ["M9", 285.648, 272.600],
  ["M9", 285.648, 274.267],
  ["M9", 285.648, 275.933],
  ["M9", 285.648, 277.600],
  ["M9", 285.648, 279.267],
  ["M9", 275.632, 260.933],
  ["M9", 275.632, 262.600],
  ["M9", 275.632, 264.267],
  ["M9", 275.632, 265.933],
  ["M9", 275.632, 267.600],
  ["M9", 275.632, 269.267],
  ["M9", 275.632, 270.933],
  ["M9", 275.632, 272.600],
  ["M9", 275.632, 274.267],
  ["M9", 275.632, 275.933],
  ["M9", 275.632, 277.600],
  ["M9", 275.632, 279.267],
  ["M9", 383.632, 260.933],
  ["M9", 383.632, 262.600],
  ["M9", 383.632, 264.267],
  ["M9", 383.632, 265.933],
  ["M9", 383.632, 267.600],
  ["M9", 383.632, 269.267],
  ["M9", 383.632, 270.933],
  ["M9", 383.632, 272.600],
  ["M9", 383.632, 274.267],
  ["M9", 383.632, 275.933],
  ["M9", 383.632, 277.600],
  ["M9", 383.632, 279.267],
  ["M9", 372.832, 260.933],
  ["M9", 372.832, 262.600],
  ["M9", 372.832, 264.267],
  ["M9", 372.832, 265.933],
  ["M9", 372.832, 267.600],
  ["M9", 372.832, 269.267],
  ["M9", 372.832, 270.933],
  ["M9", 372.832, 272.600],
  ["M9", 372.832, 274.267],
  ["M9", 372.832, 275.933],
  ["M9", 372.832, 277.600],
  ["M9", 372.832, 279.267],
  ["M9", 27.232, 310.933],
  ["M9", 27.232, 312.600],
  ["M9", 27.232, 314.267],
  ["M9", 27.232, 315.933],
  ["M9", 27.232, 317.600],
  ["M9", 27.232, 319.267],
  ["M9", 27.232, 320.933],
  ["M9", 27.232, 322.600],
  ["M9", 27.232, 324.267],
  ["M9", 27.232, 325.933],
  ["M9", 27.232, 327.600],
  ["M9", 27.232, 329.267],
  ["M9", 16.448, 310.933],
  ["M9", 16.448, 312.600],
  ["M9", 16.448, 314.267],
  ["M9", 16.448, 315.933],
  ["M9", 16.448, 317.600],
  ["M9", 16.448, 319.267],
  ["M9", 16.448, 320.933],
  ["M9", 16.448, 322.600],
  ["M9", 16.448, 324.267],
  ["M9", 16.448, 325.933],
  ["M9", 16.448, 327.600],
  ["M9", 16.448, 329.267],
  ["M9", 135.048, 310.933],
  ["M9", 135.048, 312.600],
  ["M9", 135.048, 314.267],
  ["M9", 135.048, 315.933],
  ["M9", 135.048, 317.600],
  ["M9", 135.048, 319.267],
  ["M9", 135.048, 320.933],
  ["M9", 135.048, 322.600],
  ["M9", 135.048, 324.267],
  ["M9", 135.048, 325.933],
  ["M9", 135.048, 327.600],
  ["M9", 135.048, 329.267],
  ["M9", 124.432, 310.933],
  ["M9", 124.432, 312.600],
  ["M9", 124.432, 314.267],
  ["M9", 124.432, 315.933],
  ["M9", 124.432, 317.600],
  ["M9", 124.432, 319.267],
  ["M9", 124.432, 320.933],
  ["M9", 124.432, 322.600],
  ["M9", 124.432, 324.267],
  ["M9", 124.432, 325.933],
  ["M9", 124.432, 327.600],
  ["M9", 124.432, 329.267],
  ["M9", 232.432, 310.933],
  ["M9", 232.432, 312.600],
  ["M9", 232.432, 314.267],
  ["M9", 232.432, 315.933],
  ["M9", 232.432, 317.600],
  ["M9", 232.432, 319.267],
  ["M9", 232.432, 320.933],
  ["M9", 232.432, 322.600],
  ["M9", 232.432, 324.267],
  ["M9", 232.432, 325.933],
  ["M9", 232.432, 327.600],
  ["M9", 232.432, 329.267],
  ["M9", 221.632, 310.933],
  ["M9", 221.632, 312.600],
  ["M9", 221.632, 314.267],
  ["M9", 221.632, 315.933],
  ["M9", 221.632, 317.600],
  ["M9", 221.632, 319.267],
  ["M9", 221.632, 320.933],
  ["M9", 221.632, 322.600],
  ["M9", 221.632, 324.267],
  ["M9", 221.632, 325.933],
  ["M9", 221.632, 327.600],
  ["M9", 221.632, 329.267],
  ["M9", 329.632, 310.933],
  ["M9", 329.632, 312.600],
  ["M9", 329.632, 314.267],
  ["M9", 329.632, 315.933],
  ["M9", 329.632, 317.600],
  ["M9", 329.632, 319.267],
  ["M9", 329.632, 320.933],
  ["M9", 329.632, 322.600],
  ["M9", 329.632, 324.267],
  ["M9", 329.632, 325.933],
  ["M9", 329.632, 327.600],
  ["M9", 329.632, 329.267],
  ["M9", 318.832, 310.933],
  ["M9", 318.832, 312.600],
  ["M9", 318.832, 314.267],
  ["M9", 318.832, 315.933],
  ["M9", 318.832, 317.600],
  ["M9", 318.832, 319.267],
  ["M9", 318.832, 320.933],
  ["M9", 318.832, 322.600],
  ["M9", 318.832, 324.267],
  ["M9", 318.832, 325.933],
  ["M9", 318.832, 327.600],
  ["M9", 318.832, 329.267]
]
sources.VSS = [
  ["M9", 78.032, 10.933],
  ["M9", 78.032, 12.600],
  ["M9", 78.032, 14.267],
  ["M9", 78.032, 15.933],
  ["M9", 78.032, 17.600],
  ["M9", 78.032, 19.267],
  ["M9", 78.032, 20.933],
  ["M9", 78.032, 22.600],
  ["M9", 78.032, 24.267],
  ["M9", 78.032, 25.933],
  ["M9", 78.032, 27.600],
  ["M9", 78.032, 29.267],
  ["M9", 67.232, 10.933],
  ["M9", 67.232, 12.600],
  ["M9", 67.232, 14.267],
  ["M9", 67.232, 15.933],
  ["M9", 67.232, 17.600],
  ["M9", 67.232, 19.267],
  ["M9", 67.232, 20.933],
  ["M9", 67.232, 22.600],
  ["M9", 67.232, 24.267],
  ["M9", 67.232, 25.933],
  ["M9", 67.232, 27.600],
  ["M9", 67.232, 29.267],
  ["M9", 185.448, 10.933],
  ["M9", 185.448, 12.600],
  ["M9", 185.448, 14.267],
  ["M9", 185.448, 15.933],
  ["M9", 185.448, 17.600],
  ["M9", 185.448, 19.267],
  ["M9", 185.448, 20.933],
  ["M9", 185.448, 22.600],
  ["M9", 185.448, 24.267],
  ["M9", 185.448, 25.933],
  ["M9", 185.448, 27.600],
  ["M9", 185.448, 29.267],
  ["M9", 175.232, 10.933],
  ["M9", 175.232, 12.600],
  ["M9", 175.232, 14.267],
  ["M9", 175.232, 15.933],
  ["M9", 175.232, 17.600],
  ["M9", 175.232, 19.267],
  ["M9", 175.232, 20.933],
  ["M9", 175.232, 22.600],
  ["M9", 175.232, 24.267],
  ["M9", 175.232, 25.933],
  ["M9", 175.232, 27.600],
  ["M9", 175.232, 29.267],
  ["M9", 283.232, 10.933],
  ["M9", 283.232, 12.600],
  ["M9", 283.232, 14.267],
  ["M9", 283.232, 15.933],
  ["M9", 283.232, 17.600],
  ["M9", 283.232, 19.267],
  ["M9", 283.232, 20.933],
  ["M9", 283.232, 22.600],
  ["M9", 283.232, 24.267],
  ["M9", 283.232, 25.933],
  ["M9", 283.232, 27.600],
  ["M9", 283.232, 29.267],
  ["M9", 272.432, 10.933],
  ["M9", 272.432, 12.600],
  ["M9", 272.432, 14.267],
  ["M9", 272.432, 15.933],
  ["M9", 272.432, 17.600],
  ["M9", 272.432, 19.267],
  ["M9", 272.432, 20.933],
  ["M9", 272.432, 22.600],
  ["M9", 272.432, 24.267],
  ["M9", 272.432, 25.933],
  ["M9", 272.432, 27.600],
  ["M9", 272.432, 29.267],
  ["M9", 380.432, 10.933],
  ["M9", 380.432, 12.600],
  ["M9", 380.432, 14.267],
  ["M9", 380.432, 15.933],
  ["M9", 380.432, 17.600],
  ["M9", 380.432, 19.267],
  ["M9", 380.432, 20.933],
  ["M9", 380.432, 22.600],
  ["M9", 380.432, 24.267],
  ["M9", 380.432, 25.933],
  ["M9", 380.432, 27.600],
  ["M9", 380.432, 29.267],
  ["M9", 369.632, 10.933],
  ["M9", 369.632, 12.600],
  ["M9", 369.632, 14.267],
  ["M9", 369.632, 15.933],
  ["M9", 369.632, 17.600],
  ["M9", 369.632, 19.267],
  ["M9", 369.632, 20.933],
  ["M9", 369.632, 22.600],
  ["M9", 369.632, 24.267],
  ["M9", 369.632, 25.933],
  ["M9", 369.632, 27.600],
  ["M9", 369.632, 29.267],
  ["M9", 34.832, 60.933],
  ["M9", 34.832, 62.600],
  ["M9", 34.832, 64.267],
  ["M9", 34.832, 65.933],
  ["M9", 34.832, 67.600],
  ["M9", 34.832, 69.267],
  ["M9", 34.832, 70.933],
  ["M9", 34.832, 72.600],
  ["M9", 34.832, 74.267],
  ["M9", 34.832, 75.933],
  ["M9", 34.832, 77.600],
  ["M9", 34.832, 79.267],
  ["M9", 24.032, 60.933],
  ["M9", 24.032, 62.600],
  ["M9", 24.032, 64.267],
  ["M9", 24.032, 65.933],
  ["M9", 24.032, 67.600],
  ["M9", 24.032, 69.267],
  ["M9", 24.032, 70.933],
  ["M9", 24.032, 72.600],
  ["M9", 24.032, 74.267],
  ["M9", 24.032, 75.933],
  ["M9", 24.032, 77.600],
  ["M9", 24.032, 79.267],
  ["M9", 132.032, 60.933],
  ["M9", 132.032, 62.600],
  ["M9", 132.032, 64.267],
  ["M9", 132.032, 65.933],
  ["M9", 132.032, 67.600],
  ["M9", 132.032, 69.267],
  ["M9", 132.032, 70.933],
  ["M9", 132.032, 72.600],
  ["M9", 132.032, 74.267],
  ["M9", 132.032, 75.933],
  ["M9", 132.032, 77.600],
  ["M9", 132.032, 79.267],
  ["M9", 121.232, 60.933],
  ["M9", 121.232, 62.600],
  ["M9", 121.232, 64.267],
  ["M9", 121.232, 65.933],
  ["M9", 121.232, 67.600],
  ["M9", 121.232, 69.267],
  ["M9", 121.232, 70.933],
  ["M9", 121.232, 72.600],
  ["M9", 121.232, 74.267],
  ["M9", 121.232, 75.933],
  ["M9", 121.232, 77.600],
  ["M9", 121.232, 79.267],
  ["M9", 229.232, 60.933],
  ["M9", 229.232, 62.600],
  ["M9", 229.232, 64.267],
  ["M9", 229.232, 65.933],
  ["M9", 229.232, 67.600],
  ["M9", 229.232, 69.267],
  ["M9", 229.232, 70.933],
  ["M9", 229.232, 72.600],
  ["M9", 229.232, 74.267],
  ["M9", 229.232, 75.933],
  ["M9", 229.232, 77.600],
  ["M9", 229.232, 79.267],
  ["M9", 218.432, 60.933],
  ["M9", 218.432, 62.600],
  ["M9", 218.432, 64.267],
  ["M9", 218.432, 65.933],
  ["M9", 218.432, 67.600],
  ["M9", 218.432, 69.267],
  ["M9", 218.432, 70.933],
  ["M9", 218.432, 72.600],
  ["M9", 218.432, 74.267],
  ["M9", 218.432, 75.933],
  ["M9", 218.432, 77.600],
  ["M9", 218.432, 79.267],
  ["M9", 326.432, 60.933],
  ["M9", 326.432, 62.600],
  ["M9", 326.432, 64.267],
  ["M9", 326.432, 65.933],
  ["M9", 326.432, 67.600],
  ["M9", 326.432, 69.267],
  ["M9", 326.432, 70.933],
  ["M9", 326.432, 72.600],
  ["M9", 326.432, 74.267],
  ["M9", 326.432, 75.933],
  ["M9", 326.432, 77.600],
  ["M9", 326.432, 79.267],
  ["M9", 316.048, 60.933],
  ["M9", 316.048, 62.600],
  ["M9", 316.048, 64.267],
  ["M9", 316.048, 65.933],
  ["M9", 316.048, 67.600],
  ["M9", 316.048, 69.267],
  ["M9", 316.048, 70.933],
  ["M9", 316.048, 72.600],
  ["M9", 316.048, 74.267],
  ["M9", 316.048, 75.933],
  ["M9", 316.048, 77.600],
  ["M9", 316.048, 79.267],
  ["M9", 78.032, 110.933],
  ["M9", 78.032, 112.600],
  ["M9", 78.032, 114.267],
  ["M9", 78.032, 115.933],
  ["M9", 78.032, 117.600],
  ["M9", 78.032, 119.267],
  ["M9", 78.032, 120.933],
  ["M9", 78.032, 122.600],
  ["M9", 78.032, 124.267],
  ["M9", 78.032, 125.933],
  ["M9", 78.032, 127.600],
  ["M9", 78.032, 129.267],
  ["M9", 67.232, 110.933],
  ["M9", 67.232, 112.600],
  ["M9", 67.232, 114.267],
  ["M9", 67.232, 115.933],
  ["M9", 67.232, 117.600],
  ["M9", 67.232, 119.267],
  ["M9", 67.232, 120.933],
  ["M9", 67.232, 122.600],
  ["M9", 67.232, 124.267],
  ["M9", 67.232, 125.933],
  ["M9", 67.232, 127.600],
  ["M9", 67.232, 129.267],
  ["M9", 185.448, 110.933],
  ["M9", 185.448, 112.600],
  ["M9", 185.448, 114.267],
  ["M9", 185.448, 115.933],
  ["M9", 185.448, 117.600],
  ["M9", 185.448, 119.267],
  ["M9", 185.448, 120.933],
  ["M9", 185.448, 122.600],
  ["M9", 185.448, 124.267],
  ["M9", 185.448, 125.933],
  ["M9", 185.448, 127.600],
  ["M9", 185.448, 129.267],
  ["M9", 175.232, 110.933],
  ["M9", 175.232, 112.600],
  ["M9", 175.232, 114.267],
  ["M9", 175.232, 115.933],
  ["M9", 175.232, 117.600],
  ["M9", 175.232, 119.267],
  ["M9", 175.232, 120.933],
  ["M9", 175.232, 122.600],
  ["M9", 175.232, 124.267],
  ["M9", 175.232, 125.933],
  ["M9", 175.232, 127.600],
  ["M9", 175.232, 129.267],
  ["M9", 283.232, 110.933],
  ["M9", 283.232, 112.600],
  ["M9", 283.232, 114.267],
  ["M9", 283.232, 115.933],
  ["M9", 283.232, 117.600],
  ["M9", 283.232, 119.267],
  ["M9", 283.232, 120.933],
  ["M9", 283.232, 122.600],
  ["M9", 283.232, 124.267],
  ["M9", 283.232, 125.933],
  ["M9", 283.232, 127.600],
  ["M9", 283.232, 129.267],
  ["M9", 272.432, 110.933],
  ["M9", 272.432, 112.600],
  ["M9", 272.432, 114.267],
  ["M9", 272.432, 115.933],
  ["M9", 272.432, 117.600],
  ["M9", 272.432, 119.267],
  ["M9", 272.432, 120.933],
  ["M9", 272.432, 122.600],
  ["M9", 272.432, 124.267],
  ["M9", 272.432, 125.933],
  ["M9", 272.432, 127.600],
  ["M9", 272.432, 129.267],
  ["M9", 380.432, 110.933],
  ["M9", 380.432, 112.600],
  ["M9", 380.432, 114.267],
  ["M9", 380.432, 115.933],
  ["M9", 380.432, 117.600],
  ["M9", 380.432, 119.267],
  ["M9", 380.432, 120.933],
  ["M9", 380.432, 122.600],
  ["M9", 380.432, 124.267],
  ["M9", 380.432, 125.933],
  ["M9", 380.432, 127.600],
  ["M9", 380.432, 129.267],
  ["M9", 369.632, 110.933],
  ["M9", 369.632, 112.600],
  ["M9", 369.632, 114.267],
  ["M9", 369.632, 115.933],
  ["M9", 369.632, 117.600],
  ["M9", 369.632, 119.267],
  ["M9", 369.632, 120.933],
  ["M9", 369.632, 122.600],
  ["M9", 369.632, 124.267],
  ["M9", 369.632, 125.933],
  ["M9", 369.632, 127.600],
  ["M9", 369.632, 129.267],
  ["M9", 34.832, 160.933],
  ["M9", 34.832, 162.600],
  ["M9", 34.832, 164.267],
  ["M9", 34.832, 165.933],
  ["M9", 34.832, 167.600],
  ["M9", 34.832, 169.267],
  ["M9", 34.832, 170.933],
  ["M9", 34.832, 172.600],
  ["M9", 34.832, 174.267],
  ["M9", 34.832, 175.933],
  ["M9", 34.832, 177.600],
  ["M9", 34.832, 179.267],
  ["M9", 24.032, 160.933],
  ["M9", 24.032, 162.600],
  ["M9", 24.032, 164.267],
  ["M9", 24.032, 165.933],
  ["M9", 24.032, 167.600],
  ["M9", 24.032, 169.267],
  ["M9", 24.032, 170.933],
  ["M9", 24.032, 172.600],
  ["M9", 24.032, 174.267],
  ["M9", 24.032, 175.933],
  ["M9", 24.032, 177.600],
  ["M9", 24.032, 179.267],
  ["M9", 132.032, 160.933],
  ["M9", 132.032, 162.600],
  ["M9", 132.032, 164.267],
  ["M9", 132.032, 165.933],
  ["M9", 132.032, 167.600],
  ["M9", 132.032, 169.267],
  ["M9", 132.032, 170.933],
  ["M9", 132.032, 172.600],
  ["M9", 132.032, 174.267],
  ["M9", 132.032, 175.933],
  ["M9", 132.032, 177.600],
  ["M9", 132.032, 179.267],
  ["M9", 121.232, 160.933],
  ["M9", 121.232, 162.600],
  ["M9", 121.232, 164.267],
  ["M9", 121.232, 165.933],
  ["M9", 121.232, 167.600],
  ["M9", 121.232, 169.267],
  ["M9", 121.232, 170.933],
  ["M9", 121.232, 172.600],
  ["M9", 121.232, 174.267],
  ["M9", 121.232, 175.933],
  ["M9", 121.232, 177.600],
  ["M9", 121.232, 179.267],
  ["M9", 229.232, 160.933],
  ["M9", 229.232, 162.600],
  ["M9", 229.232, 164.267],
  ["M9", 229.232, 165.933],
  ["M9", 229.232, 167.600],
  ["M9", 229.232, 169.267],
  ["M9", 229.232, 170.933],
  ["M9", 229.232, 172.600],
  ["M9", 229.232, 174.267],
  ["M9", 229.232, 175.933],
  ["M9", 229.232, 177.600],
  ["M9", 229.232, 179.267],
  ["M9", 218.432, 160.933],
  ["M9", 218.432, 162.600],
  ["M9", 218.432, 164.267],
  ["M9", 218.432, 165.933],
  ["M9", 218.432, 167.600],
  ["M9", 218.432, 169.267],
  ["M9", 218.432, 170.933],
  ["M9", 218.432, 172.600],
  ["M9", 218.432, 174.267],
  ["M9", 218.432, 175.933],
  ["M9", 218.432, 177.600],
  ["M9", 218.432, 179.267],
  ["M9", 326.432, 160.933],
  ["M9", 326.432, 162.600],
  ["M9", 326.432, 164.267],
  ["M9", 326.432, 165.933],
  ["M9", 326.432, 167.600],
  ["M9", 326.432, 169.267],
  ["M9", 326.432, 170.933],
  ["M9", 326.432, 172.600],
  ["M9", 326.432, 174.267],
  ["M9", 326.432, 175.933],
  ["M9", 326.432, 177.600],
  ["M9", 326.432, 179.267],
  ["M9", 316.048, 160.933],
  ["M9", 316.048, 162.600],
  ["M9", 316.048, 164.267],
  ["M9", 316.048, 165.933],
  ["M9", 316.048, 167.600],
  ["M9", 316.048, 169.267],
  ["M9", 316.048, 170.933],
  ["M9", 316.048, 172.600],
  ["M9", 316.048, 174.267],
  ["M9", 316.048, 175.933],
  ["M9", 316.048, 177.600],
  ["M9", 316.048, 179.267],
  ["M9", 78.032, 210.933],
  ["M9", 78.032, 212.600],
  ["M9", 78.032, 214.267],
  ["M9", 78.032, 215.933],
  ["M9", 78.032, 217.600],
  ["M9", 78.032, 219.267],
  ["M9", 78.032, 220.933],
  ["M9", 78.032, 222.600],
  ["M9", 78.032, 224.267],
  ["M9", 78.032, 225.933],
  ["M9", 78.032, 227.600],
  ["M9", 78.032, 229.267],
  ["M9", 67.232, 210.933],
  ["M9", 67.232, 212.600],
  ["M9", 67.232, 214.267],
  ["M9", 67.232, 215.933],
  ["M9", 67.232, 217.600],
  ["M9", 67.232, 219.267],
  ["M9", 67.232, 220.933],
  ["M9", 67.232, 222.600],
  ["M9", 67.232, 224.267],
  ["M9", 67.232, 225.933],
  ["M9", 67.232, 227.600],
  ["M9", 67.232, 229.267],
  ["M9", 185.448, 210.933],
  ["M9", 185.448, 212.600],
  ["M9", 185.448, 214.267],
  ["M9", 185.448, 215.933],
  ["M9", 185.448, 217.600],
  ["M9", 185.448, 219.267],
  ["M9", 185.448, 220.933],
  ["M9", 185.448, 222.600],
  ["M9", 185.448, 224.267],
  ["M9", 185.448, 225.933],
  ["M9", 185.448, 227.600],
  ["M9", 185.448, 229.267],
  ["M9", 175.232, 210.933],
  ["M9", 175.232, 212.600],
  ["M9", 175.232, 214.267],
  ["M9", 175.232, 215.933],
  ["M9", 175.232, 217.600],
  ["M9", 175.232, 219.267],
  ["M9", 175.232, 220.933],
  ["M9", 175.232, 222.600],
  ["M9", 175.232, 224.267],
  ["M9", 175.232, 225.933],
  ["M9", 175.232, 227.600],
  ["M9", 175.232, 229.267],
  ["M9", 283.232, 210.933],
  ["M9", 283.232, 212.600],
  ["M9", 283.232, 214.267],
  ["M9", 283.232, 215.933],
  ["M9", 283.232, 217.600],
  ["M9", 283.232, 219.267],
  ["M9", 283.232, 220.933],
  ["M9", 283.232, 222.600],
  ["M9", 283.232, 224.267],
  ["M9", 283.232, 225.933],
  ["M9", 283.232, 227.600],
  ["M9", 283.232, 229.267],
  ["M9", 272.432, 210.933],
  ["M9", 272.432, 212.600],
  ["M9", 272.432, 214.267],
  ["M9", 272.432, 215.933],
  ["M9", 272.432, 217.600],
  ["M9", 272.432, 219.267],
  ["M9", 272.432, 220.933],
  ["M9", 272.432, 222.600],
  ["M9", 272.432, 224.267],
  ["M9", 272.432, 225.933],
  ["M9", 272.432, 227.600],
  ["M9", 272.432, 229.267],
  ["M9", 380.432, 210.933],
  ["M9", 380.432, 212.600],
  ["M9", 380.432, 214.267],
  ["M9", 380.432, 215.933],
  ["M9", 380.432, 217.600],
  ["M9", 380.432, 219.267],
  ["M9", 380.432, 220.933],
  ["M9", 380.432, 222.600],
  ["M9", 380.432, 224.267],
  ["M9", 380.432, 225.933],
  ["M9", 380.432, 227.600],
  ["M9", 380.432, 229.267],
  ["M9", 369.632, 210.933],
  ["M9", 369.632, 212.600],
  ["M9", 369.632, 214.267],
  ["M9", 369.632, 215.933],
  ["M9", 369.632, 217.600],
  ["M9", 369.632, 219.267],
  ["M9", 369.632, 220.933],
  ["M9", 369.632, 222.600],
  ["M9", 369.632, 224.267],
  ["M9", 369.632, 225.933],
  ["M9", 369.632, 227.600],
  ["M9", 369.632, 229.267],
  ["M9", 34.832, 260.933],
  ["M9", 34.832, 262.600],
  ["M9", 34.832, 264.267],
  ["M9", 34.832, 265.933],
  ["M9", 34.832, 267.600],
  ["M9", 34.832, 269.267],
  ["M9", 34.832, 270.933],
  ["M9", 34.832, 272.600],
  ["M9", 34.832, 274.267],
  ["M9", 34.832, 275.933],
  ["M9", 34.832, 277.600],
  ["M9", 34.832, 279.267],
  ["M9", 24.032, 260.933],
  ["M9", 24.032, 262.600],
  ["M9", 24.032, 264.267],
  ["M9", 24.032, 265.933],
  ["M9", 24.032, 267.600],
  ["M9", 24.032, 269.267],
  ["M9", 24.032, 270.933],
  ["M9", 24.032, 272.600],
  ["M9", 24.032, 274.267],
  ["M9", 24.032, 275.933],
  ["M9", 24.032, 277.600],
  ["M9", 24.032, 279.267],
  ["M9", 132.032, 260.933],
  ["M9", 132.032, 262.600],
  ["M9", 132.032, 264.267],
  ["M9", 132.032, 265.933],
  ["M9", 132.032, 267.600],
  ["M9", 132.032, 269.267],
  ["M9", 132.032, 270.933],
  ["M9", 132.032, 272.600],
  ["M9", 132.032, 274.267],
  ["M9", 132.032, 275.933],
  ["M9", 132.032, 277.600],
  ["M9", 132.032, 279.267],
  ["M9", 121.232, 260.933],
  ["M9", 121.232, 262.600],
  ["M9", 121.232, 264.267],
  ["M9", 121.232, 265.933],
  ["M9", 121.232, 267.600],
  ["M9", 121.232, 269.267],
  ["M9", 121.232, 270.933],
  ["M9", 121.232, 272.600],
  ["M9", 121.232, 274.267],
  ["M9", 121.232, 275.933],
  ["M9", 121.232, 277.600],
  ["M9", 121.232, 279.267],
  ["M9", 229.232, 260.933],
  ["M9", 229.232, 262.600],
  ["M9", 229.232, 264.267],
  ["M9", 229.232, 265.933],
  ["M9", 229.232, 267.600],
  ["M9", 229.232, 269.267],
  ["M9", 229.232, 270.933],
  ["M9", 229.232, 272.600],
  ["M9", 229.232, 274.267],
  ["M9", 229.232, 275.933],
  ["M9", 229.232, 277.600],
  ["M9", 229.232, 279.267],
  ["M9", 218.432, 260.933],
  ["M9", 218.432, 262.600],
  ["M9", 218.432, 264.267],
  ["M9", 218.432, 265.933],
  ["M9", 218.432, 267.600],
  ["M9", 218.432, 269.267],
  ["M9", 218.432, 270.933],
  ["M9", 218.432, 272.600],
  ["M9", 218.432, 274.267],
  ["M9", 218.432, 275.933],
  ["M9", 218.432, 277.600],
  ["M9", 218.432, 279.267],
  ["M9", 326.432, 260.933],
  ["M9", 326.432, 262.600],
  ["M9", 326.432, 264.267],
  ["M9", 326.432, 265.933],
  ["M9", 326.432, 267.600],
  ["M9", 326.432, 269.267],
  ["M9", 326.432, 270.933],
  ["M9", 326.432, 272.600],
  ["M9", 326.432, 274.267],
  ["M9", 326.432, 275.933],
  ["M9", 326.432, 277.600],
  ["M9", 326.432, 279.267],
  ["M9", 316.048, 260.933],
  ["M9", 316.048, 262.600],
  ["M9", 316.048, 264.267],
  ["M9", 316.048, 265.933],
  ["M9", 316.048, 267.600],
  ["M9", 316.048, 269.267],
  ["M9", 316.048, 270.933],
  ["M9", 316.048, 272.600],
  ["M9", 316.048, 274.267],
  ["M9", 316.048, 275.933],
  ["M9", 316.048, 277.600],
  ["M9", 316.048, 279.267],
  ["M9", 78.032, 310.933],
  ["M9", 78.032, 312.600],
  ["M9", 78.032, 314.267],
  ["M9", 78.032, 315.933],
  ["M9", 78.032, 317.600],
  ["M9", 78.032, 319.267],
  ["M9", 78.032, 320.933],
  ["M9", 78.032, 322.600],
  ["M9", 78.032, 324.267],
  ["M9", 78.032, 325.933],
  ["M9", 78.032, 327.600],
  ["M9", 78.032, 329.267],
  ["M9", 67.232, 310.933],
  ["M9", 67.232, 312.600],
  ["M9", 67.232, 314.267],
  ["M9", 67.232, 315.933],
  ["M9", 67.232, 317.600],
  ["M9", 67.232, 319.267],
  ["M9", 67.232, 320.933],
  ["M9", 67.232, 322.600],
  ["M9", 67.232, 324.267],
  ["M9", 67.232, 325.933],
  ["M9", 67.232, 327.600],
  ["M9", 67.232, 329.267],
  ["M9", 185.448, 310.933],
  ["M9", 185.448, 312.600],
  ["M9", 185.448, 314.267],
  ["M9", 185.448, 315.933],
  ["M9", 185.448, 317.600],
  ["M9", 185.448, 319.267],
  ["M9", 185.448, 320.933],
  ["M9", 185.448, 322.600],
  ["M9", 185.448, 324.267],
  ["M9", 185.448, 325.933],
  ["M9", 185.448, 327.600],
  ["M9", 185.448, 329.267],
  ["M9", 175.232, 310.933],
  ["M9", 175.232, 312.600],
  ["M9", 175.232, 314.267],
  ["M9", 175.232, 315.933],
  ["M9", 175.232, 317.600],
  ["M9", 175.232, 319.267],
  ["M9", 175.232, 320.933],
  ["M9", 175.232, 322.600],
  ["M9", 175.232, 324.267],
  ["M9", 175.232, 325.933],
  ["M9", 175.232, 327.600],
  ["M9", 175.232, 329.267],
  ["M9", 283.232, 310.933],
  ["M9", 283.232, 312.600],
  ["M9", 283.232, 314.267],
  ["M9", 283.232, 315.933],
  ["M9", 283.232, 317.600],
  ["M9", 283.232, 319.267],
  ["M9", 283.232, 320.933],
  ["M9", 283.232, 322.600],
  ["M9", 283.232, 324.267],
  ["M9", 283.232, 325.933],
  ["M9", 283.232, 327.600],
  ["M9", 283.232, 329.267],
  ["M9", 272.432, 310.933],
  ["M9", 272.432, 312.600],
  ["M9", 272.432, 314.267],
  ["M9", 272.432, 315.933],
  ["M9", 272.432, 317.600],
  ["M9", 272.432, 319.267],
  ["M9", 272.432, 320.933],
  ["M9", 272.432, 322.600],
  ["M9", 272.432, 324.267],
  ["M9", 272.432, 325.933],
  ["M9", 272.432, 327.600],
  ["M9", 272.432, 329.267],
  ["M9", 380.432, 310.933],
  ["M9", 380.432, 312.600],
  ["M9", 380.432, 314.267],
  ["M9", 380.432, 315.933],
  ["M9", 380.432, 317.600],
  ["M9", 380.432, 319.267],
  ["M9", 380.432, 320.933],
  ["M9", 380.432, 322.600],
  ["M9", 380.432, 324.267],
  ["M9", 380.432, 325.933],
  ["M9", 380.432, 327.600],
  ["M9", 380.432, 329.267],
  ["M9", 369.632, 310.933],
  ["M9", 369.632, 312.600],
  ["M9", 369.632, 314.267],
  ["M9", 369.632, 315.933],
  ["M9", 369.632, 317.600],
  ["M9", 369.632, 319.267],
  ["M9", 369.632, 320.933],
  ["M9", 369.632, 322.600],
  ["M9", 369.632, 324.267],
  ["M9", 369.632, 325.933],
  ["M9", 369.632, 327.600],
  ["M9", 369.632, 329.267]
]
