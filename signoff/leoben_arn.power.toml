# feed points under the top's bumps, written by flow/pdn_top.tcl and copied by make power-sources
[power]
sources.VDD = [["M9", 600.540, 42.000], ["M9", 600.540, 45.000], ["M9", 600.540, 48.000], ["M9", 600.540, 51.000], ["M9", 600.540, 54.000], ["M9", 600.540, 74.000], ["M9", 600.540, 77.000], ["M9", 600.540, 80.000], ["M9", 600.540, 83.000], ["M9", 600.540, 86.000], ["M9", 600.540, 106.000], ["M9", 600.540, 109.000], ["M9", 600.540, 112.000], ["M9", 600.540, 115.000], ["M9", 600.540, 118.000], ["M9", 600.540, 138.000], ["M9", 600.540, 141.000], ["M9", 600.540, 144.000], ["M9", 600.540, 147.000], ["M9", 600.540, 150.000], ["M9", 600.540, 170.000], ["M9", 600.540, 173.000], ["M9", 600.540, 176.000], ["M9", 600.540, 179.000], ["M9", 600.540, 182.000], ["M9", 600.540, 202.000], ["M9", 600.540, 205.000], ["M9", 600.540, 208.000], ["M9", 600.540, 211.000], ["M9", 600.540, 214.000], ["M9", 600.540, 234.000], ["M9", 600.540, 237.000], ["M9", 600.540, 240.000], ["M9", 600.540, 243.000], ["M9", 600.540, 246.000], ["M9", 600.540, 266.000], ["M9", 600.540, 269.000], ["M9", 600.540, 272.000], ["M9", 600.540, 275.000], ["M9", 600.540, 278.000], ["M9", 568.540, 42.000], ["M9", 568.540, 45.000], ["M9", 568.540, 48.000], ["M9", 568.540, 51.000], ["M9", 568.540, 54.000], ["M9", 568.540, 74.000], ["M9", 568.540, 77.000], ["M9", 568.540, 80.000], ["M9", 568.540, 83.000], ["M9", 568.540, 86.000], ["M9", 568.540, 106.000], ["M9", 568.540, 109.000], ["M9", 568.540, 112.000], ["M9", 568.540, 115.000], ["M9", 568.540, 118.000], ["M9", 568.540, 138.000], ["M9", 568.540, 141.000], ["M9", 568.540, 144.000], ["M9", 568.540, 147.000], ["M9", 568.540, 150.000], ["M9", 568.540, 170.000], ["M9", 568.540, 173.000], ["M9", 568.540, 176.000], ["M9", 568.540, 179.000], ["M9", 568.540, 182.000], ["M9", 568.540, 202.000], ["M9", 568.540, 205.000], ["M9", 568.540, 208.000], ["M9", 568.540, 211.000], ["M9", 568.540, 214.000], ["M9", 568.540, 234.000], ["M9", 568.540, 237.000], ["M9", 568.540, 240.000], ["M9", 568.540, 243.000], ["M9", 568.540, 246.000], ["M9", 568.540, 266.000], ["M9", 568.540, 269.000], ["M9", 568.540, 272.000], ["M9", 568.540, 275.000], ["M9", 568.540, 278.000], ["M9", 536.540, 42.000], ["M9", 536.540, 45.000], ["M9", 536.540, 48.000], ["M9", 536.540, 51.000], ["M9", 536.540, 54.000], ["M9", 536.540, 74.000], ["M9", 536.540, 77.000], ["M9", 536.540, 80.000], ["M9", 536.540, 83.000], ["M9", 536.540, 86.000], ["M9", 536.540, 106.000], ["M9", 536.540, 109.000], ["M9", 536.540, 112.000], ["M9", 536.540, 115.000], ["M9", 536.540, 118.000], ["M9", 536.540, 138.000], ["M9", 536.540, 141.000], ["M9", 536.540, 144.000], ["M9", 536.540, 147.000], ["M9", 536.540, 150.000], ["M9", 536.540, 170.000], ["M9", 536.540, 173.000], ["M9", 536.540, 176.000], ["M9", 536.540, 179.000], ["M9", 536.540, 182.000], ["M9", 536.540, 202.000], ["M9", 536.540, 205.000], ["M9", 536.540, 208.000], ["M9", 536.540, 211.000], ["M9", 536.540, 214.000], ["M9", 536.540, 234.000], ["M9", 536.540, 237.000], ["M9", 536.540, 240.000], ["M9", 536.540, 243.000], ["M9", 536.540, 246.000], ["M9", 536.540, 266.000], ["M9", 536.540, 269.000], ["M9", 536.540, 272.000], ["M9", 536.540, 275.000], ["M9", 536.540, 278.000], ["M9", 504.540, 42.000], ["M9", 504.540, 45.000], ["M9", 504.540, 48.000], ["M9", 504.540, 51.000], ["M9", 504.540, 54.000], ["M9", 504.540, 74.000], ["M9", 504.540, 77.000], ["M9", 504.540, 80.000], ["M9", 504.540, 83.000], ["M9", 504.540, 86.000], ["M9", 504.540, 106.000], ["M9", 504.540, 109.000], ["M9", 504.540, 112.000], ["M9", 504.540, 115.000], ["M9", 504.540, 118.000], ["M9", 504.540, 138.000], ["M9", 504.540, 141.000], ["M9", 504.540, 144.000], ["M9", 504.540, 147.000], ["M9", 504.540, 150.000], ["M9", 504.540, 170.000], ["M9", 504.540, 173.000], ["M9", 504.540, 176.000], ["M9", 504.540, 179.000], ["M9", 504.540, 182.000], ["M9", 504.540, 202.000], ["M9", 504.540, 205.000], ["M9", 504.540, 208.000], ["M9", 504.540, 211.000], ["M9", 504.540, 214.000], ["M9", 504.540, 234.000], ["M9", 504.540, 237.000], ["M9", 504.540, 240.000], ["M9", 504.540, 243.000], ["M9", 504.540, 246.000], ["M9", 504.540, 266.000], ["M9", 504.540, 269.000], ["M9", 504.540, 272.000], ["M9", 504.540, 275.000], ["M9", 504.540, 278.000], ["M9", 472.540, 42.000], ["M9", 472.540, 45.000], ["M9", 472.540, 48.000], ["M9", 472.540, 51.000], ["M9", 472.540, 54.000], ["M9", 472.540, 74.000], ["M9", 472.540, 77.000], ["M9", 472.540, 80.000], ["M9", 472.540, 83.000], ["M9", 472.540, 86.000], ["M9", 472.540, 106.000], ["M9", 472.540, 109.000], ["M9", 472.540, 112.000], ["M9", 472.540, 115.000], ["M9", 472.540, 118.000], ["M9", 472.540, 138.000], ["M9", 472.540, 141.000], ["M9", 472.540, 144.000], ["M9", 472.540, 147.000], ["M9", 472.540, 150.000], ["M9", 472.540, 170.000], ["M9", 472.540, 173.000], ["M9", 472.540, 176.000], ["M9", 472.540, 179.000], ["M9", 472.540, 182.000], ["M9", 472.540, 202.000], ["M9", 472.540, 205.000], ["M9", 472.540, 208.000], ["M9", 472.540, 211.000], ["M9", 472.540, 214.000], ["M9", 472.540, 234.000], ["M9", 472.540, 237.000], ["M9", 472.540, 240.000], ["M9", 472.540, 243.000], ["M9", 472.540, 246.000], ["M9", 472.540, 266.000], ["M9", 472.540, 269.000], ["M9", 472.540, 272.000], ["M9", 472.540, 275.000], ["M9", 472.540, 278.000], ["M9", 440.540, 42.000], ["M9", 440.540, 45.000], ["M9", 440.540, 48.000], ["M9", 440.540, 51.000], ["M9", 440.540, 54.000], ["M9", 440.540, 74.000], ["M9", 440.540, 77.000], ["M9", 440.540, 80.000], ["M9", 440.540, 83.000], ["M9", 440.540, 86.000], ["M9", 440.540, 106.000], ["M9", 440.540, 109.000], ["M9", 440.540, 112.000], ["M9", 440.540, 115.000], ["M9", 440.540, 118.000], ["M9", 440.540, 138.000], ["M9", 440.540, 141.000], ["M9", 440.540, 144.000], ["M9", 440.540, 147.000], ["M9", 440.540, 150.000], ["M9", 440.540, 170.000], ["M9", 440.540, 173.000], ["M9", 440.540, 176.000], ["M9", 440.540, 179.000], ["M9", 440.540, 182.000], ["M9", 440.540, 202.000], ["M9", 440.540, 205.000], ["M9", 440.540, 208.000], ["M9", 440.540, 211.000], ["M9", 440.540, 214.000], ["M9", 440.540, 234.000], ["M9", 440.540, 237.000], ["M9", 440.540, 240.000], ["M9", 440.540, 243.000], ["M9", 440.540, 246.000], ["M9", 440.540, 266.000], ["M9", 440.540, 269.000], ["M9", 440.540, 272.000], ["M9", 440.540, 275.000], ["M9", 440.540, 278.000], ["M9", 408.540, 42.000], ["M9", 408.540, 45.000], ["M9", 408.540, 48.000], ["M9", 408.540, 51.000], ["M9", 408.540, 54.000], ["M9", 408.540, 74.000], ["M9", 408.540, 77.000], ["M9", 408.540, 80.000], ["M9", 408.540, 83.000], ["M9", 408.540, 86.000], ["M9", 408.540, 106.000], ["M9", 408.540, 109.000], ["M9", 408.540, 112.000], ["M9", 408.540, 115.000], ["M9", 408.540, 118.000], ["M9", 408.540, 138.000], ["M9", 408.540, 141.000], ["M9", 408.540, 144.000], ["M9", 408.540, 147.000], ["M9", 408.540, 150.000], ["M9", 408.540, 170.000], ["M9", 408.540, 173.000], ["M9", 408.540, 176.000], ["M9", 408.540, 179.000], ["M9", 408.540, 182.000], ["M9", 408.540, 202.000], ["M9", 408.540, 205.000], ["M9", 408.540, 208.000], ["M9", 408.540, 211.000], ["M9", 408.540, 214.000], ["M9", 408.540, 234.000], ["M9", 408.540, 237.000], ["M9", 408.540, 240.000], ["M9", 408.540, 243.000], ["M9", 408.540, 246.000], ["M9", 408.540, 266.000], ["M9", 408.540, 269.000], ["M9", 408.540, 272.000], ["M9", 408.540, 275.000], ["M9", 408.540, 278.000], ["M9", 376.540, 42.000], ["M9", 376.540, 45.000], ["M9", 376.540, 48.000], ["M9", 376.540, 51.000], ["M9", 376.540, 54.000], ["M9", 376.540, 74.000], ["M9", 376.540, 77.000], ["M9", 376.540, 80.000], ["M9", 376.540, 83.000], ["M9", 376.540, 86.000], ["M9", 376.540, 106.000], ["M9", 376.540, 109.000], ["M9", 376.540, 112.000], ["M9", 376.540, 115.000], ["M9", 376.540, 118.000], ["M9", 376.540, 138.000], ["M9", 376.540, 141.000], ["M9", 376.540, 144.000], ["M9", 376.540, 147.000], ["M9", 376.540, 150.000], ["M9", 376.540, 170.000], ["M9", 376.540, 173.000], ["M9", 376.540, 176.000], ["M9", 376.540, 179.000], ["M9", 376.540, 182.000], ["M9", 376.540, 202.000], ["M9", 376.540, 205.000], ["M9", 376.540, 208.000], ["M9", 376.540, 211.000], ["M9", 376.540, 214.000], ["M9", 376.540, 234.000], ["M9", 376.540, 237.000], ["M9", 376.540, 240.000], ["M9", 376.540, 243.000], ["M9", 376.540, 246.000], ["M9", 376.540, 266.000], ["M9", 376.540, 269.000], ["M9", 376.540, 272.000], ["M9", 376.540, 275.000], ["M9", 376.540, 278.000], ["M9", 344.540, 42.000], ["M9", 344.540, 45.000], ["M9", 344.540, 48.000], ["M9", 344.540, 51.000], ["M9", 344.540, 54.000], ["M9", 344.540, 74.000], ["M9", 344.540, 77.000], ["M9", 344.540, 80.000], ["M9", 344.540, 83.000], ["M9", 344.540, 86.000], ["M9", 344.540, 106.000], ["M9", 344.540, 109.000], ["M9", 344.540, 112.000], ["M9", 344.540, 115.000], ["M9", 344.540, 118.000], ["M9", 344.540, 138.000], ["M9", 344.540, 141.000], ["M9", 344.540, 144.000], ["M9", 344.540, 147.000], ["M9", 344.540, 150.000], ["M9", 344.540, 170.000], ["M9", 344.540, 173.000], ["M9", 344.540, 176.000], ["M9", 344.540, 179.000], ["M9", 344.540, 182.000], ["M9", 344.540, 202.000], ["M9", 344.540, 205.000], ["M9", 344.540, 208.000], ["M9", 344.540, 211.000], ["M9", 344.540, 214.000], ["M9", 344.540, 234.000], ["M9", 344.540, 237.000], ["M9", 344.540, 240.000], ["M9", 344.540, 243.000], ["M9", 344.540, 246.000], ["M9", 344.540, 266.000], ["M9", 344.540, 269.000], ["M9", 344.540, 272.000], ["M9", 344.540, 275.000], ["M9", 344.540, 278.000], ["M9", 312.540, 42.000], ["M9", 312.540, 45.000], ["M9", 312.540, 48.000], ["M9", 312.540, 51.000], ["M9", 312.540, 54.000], ["M9", 312.540, 74.000], ["M9", 312.540, 77.000], ["M9", 312.540, 80.000], ["M9", 312.540, 83.000], ["M9", 312.540, 86.000], ["M9", 312.540, 106.000], ["M9", 312.540, 109.000], ["M9", 312.540, 112.000], ["M9", 312.540, 115.000], ["M9", 312.540, 118.000], ["M9", 312.540, 138.000], ["M9", 312.540, 141.000], ["M9", 312.540, 144.000], ["M9", 312.540, 147.000], ["M9", 312.540, 150.000], ["M9", 312.540, 170.000], ["M9", 312.540, 173.000], ["M9", 312.540, 176.000], ["M9", 312.540, 179.000], ["M9", 312.540, 182.000], ["M9", 312.540, 202.000], ["M9", 312.540, 205.000], ["M9", 312.540, 208.000], ["M9", 312.540, 211.000], ["M9", 312.540, 214.000], ["M9", 312.540, 234.000], ["M9", 312.540, 237.000], ["M9", 312.540, 240.000], ["M9", 312.540, 243.000], ["M9", 312.540, 246.000], ["M9", 312.540, 266.000], ["M9", 312.540, 269.000], ["M9", 312.540, 272.000], ["M9", 312.540, 275.000], ["M9", 312.540, 278.000], ["M9", 280.540, 42.000], ["M9", 280.540, 45.000], ["M9", 280.540, 48.000], ["M9", 280.540, 51.000], ["M9", 280.540, 54.000], ["M9", 280.540, 74.000], ["M9", 280.540, 77.000], ["M9", 280.540, 80.000], ["M9", 280.540, 83.000], ["M9", 280.540, 86.000], ["M9", 280.540, 106.000], ["M9", 280.540, 109.000], ["M9", 280.540, 112.000], ["M9", 280.540, 115.000], ["M9", 280.540, 118.000], ["M9", 280.540, 138.000], ["M9", 280.540, 141.000], ["M9", 280.540, 144.000], ["M9", 280.540, 147.000], ["M9", 280.540, 150.000], ["M9", 280.540, 170.000], ["M9", 280.540, 173.000], ["M9", 280.540, 176.000], ["M9", 280.540, 179.000], ["M9", 280.540, 182.000], ["M9", 280.540, 202.000], ["M9", 280.540, 205.000], ["M9", 280.540, 208.000], ["M9", 280.540, 211.000], ["M9", 280.540, 214.000], ["M9", 280.540, 234.000], ["M9", 280.540, 237.000], ["M9", 280.540, 240.000], ["M9", 280.540, 243.000], ["M9", 280.540, 246.000], ["M9", 280.540, 266.000], ["M9", 280.540, 269.000], ["M9", 280.540, 272.000], ["M9", 280.540, 275.000], ["M9", 280.540, 278.000], ["M9", 248.540, 42.000], ["M9", 248.540, 45.000], ["M9", 248.540, 48.000], ["M9", 248.540, 51.000], ["M9", 248.540, 54.000], ["M9", 248.540, 74.000], ["M9", 248.540, 77.000], ["M9", 248.540, 80.000], ["M9", 248.540, 83.000], ["M9", 248.540, 86.000], ["M9", 248.540, 106.000], ["M9", 248.540, 109.000], ["M9", 248.540, 112.000], ["M9", 248.540, 115.000], ["M9", 248.540, 118.000], ["M9", 248.540, 138.000], ["M9", 248.540, 141.000], ["M9", 248.540, 144.000], ["M9", 248.540, 147.000], ["M9", 248.540, 150.000], ["M9", 248.540, 170.000], ["M9", 248.540, 173.000], ["M9", 248.540, 176.000], ["M9", 248.540, 179.000], ["M9", 248.540, 182.000], ["M9", 248.540, 202.000], ["M9", 248.540, 205.000], ["M9", 248.540, 208.000], ["M9", 248.540, 211.000], ["M9", 248.540, 214.000], ["M9", 248.540, 234.000], ["M9", 248.540, 237.000], ["M9", 248.540, 240.000], ["M9", 248.540, 243.000], ["M9", 248.540, 246.000], ["M9", 248.540, 266.000], ["M9", 248.540, 269.000], ["M9", 248.540, 272.000], ["M9", 248.540, 275.000], ["M9", 248.540, 278.000], ["M9", 216.540, 42.000], ["M9", 216.540, 45.000], ["M9", 216.540, 48.000], ["M9", 216.540, 51.000], ["M9", 216.540, 54.000], ["M9", 216.540, 74.000], ["M9", 216.540, 77.000], ["M9", 216.540, 80.000], ["M9", 216.540, 83.000], ["M9", 216.540, 86.000], ["M9", 216.540, 106.000], ["M9", 216.540, 109.000], ["M9", 216.540, 112.000], ["M9", 216.540, 115.000], ["M9", 216.540, 118.000], ["M9", 216.540, 138.000], ["M9", 216.540, 141.000], ["M9", 216.540, 144.000], ["M9", 216.540, 147.000], ["M9", 216.540, 150.000], ["M9", 216.540, 170.000], ["M9", 216.540, 173.000], ["M9", 216.540, 176.000], ["M9", 216.540, 179.000], ["M9", 216.540, 182.000], ["M9", 216.540, 202.000], ["M9", 216.540, 205.000], ["M9", 216.540, 208.000], ["M9", 216.540, 211.000], ["M9", 216.540, 214.000], ["M9", 216.540, 234.000], ["M9", 216.540, 237.000], ["M9", 216.540, 240.000], ["M9", 216.540, 243.000], ["M9", 216.540, 246.000], ["M9", 216.540, 266.000], ["M9", 216.540, 269.000], ["M9", 216.540, 272.000], ["M9", 216.540, 275.000], ["M9", 216.540, 278.000], ["M9", 184.540, 42.000], ["M9", 184.540, 45.000], ["M9", 184.540, 48.000], ["M9", 184.540, 51.000], ["M9", 184.540, 54.000], ["M9", 184.540, 74.000], ["M9", 184.540, 77.000], ["M9", 184.540, 80.000], ["M9", 184.540, 83.000], ["M9", 184.540, 86.000], ["M9", 184.540, 106.000], ["M9", 184.540, 109.000], ["M9", 184.540, 112.000], ["M9", 184.540, 115.000], ["M9", 184.540, 118.000], ["M9", 184.540, 138.000], ["M9", 184.540, 141.000], ["M9", 184.540, 144.000], ["M9", 184.540, 147.000], ["M9", 184.540, 150.000], ["M9", 184.540, 170.000], ["M9", 184.540, 173.000], ["M9", 184.540, 176.000], ["M9", 184.540, 179.000], ["M9", 184.540, 182.000], ["M9", 184.540, 202.000], ["M9", 184.540, 205.000], ["M9", 184.540, 208.000], ["M9", 184.540, 211.000], ["M9", 184.540, 214.000], ["M9", 184.540, 234.000], ["M9", 184.540, 237.000], ["M9", 184.540, 240.000], ["M9", 184.540, 243.000], ["M9", 184.540, 246.000], ["M9", 184.540, 266.000], ["M9", 184.540, 269.000], ["M9", 184.540, 272.000], ["M9", 184.540, 275.000], ["M9", 184.540, 278.000], ["M9", 152.540, 42.000], ["M9", 152.540, 45.000], ["M9", 152.540, 48.000], ["M9", 152.540, 51.000], ["M9", 152.540, 54.000], ["M9", 152.540, 74.000], ["M9", 152.540, 77.000], ["M9", 152.540, 80.000], ["M9", 152.540, 83.000], ["M9", 152.540, 86.000], ["M9", 152.540, 106.000], ["M9", 152.540, 109.000], ["M9", 152.540, 112.000], ["M9", 152.540, 115.000], ["M9", 152.540, 118.000], ["M9", 152.540, 138.000], ["M9", 152.540, 141.000], ["M9", 152.540, 144.000], ["M9", 152.540, 147.000], ["M9", 152.540, 150.000], ["M9", 152.540, 170.000], ["M9", 152.540, 173.000], ["M9", 152.540, 176.000], ["M9", 152.540, 179.000], ["M9", 152.540, 182.000], ["M9", 152.540, 202.000], ["M9", 152.540, 205.000], ["M9", 152.540, 208.000], ["M9", 152.540, 211.000], ["M9", 152.540, 214.000], ["M9", 152.540, 234.000], ["M9", 152.540, 237.000], ["M9", 152.540, 240.000], ["M9", 152.540, 243.000], ["M9", 152.540, 246.000], ["M9", 152.540, 266.000], ["M9", 152.540, 269.000], ["M9", 152.540, 272.000], ["M9", 152.540, 275.000], ["M9", 152.540, 278.000], ["M9", 120.540, 42.000], ["M9", 120.540, 45.000], ["M9", 120.540, 48.000], ["M9", 120.540, 51.000], ["M9", 120.540, 54.000], ["M9", 120.540, 74.000], ["M9", 120.540, 77.000], ["M9", 120.540, 80.000], ["M9", 120.540, 83.000], ["M9", 120.540, 86.000], ["M9", 120.540, 106.000], ["M9", 120.540, 109.000], ["M9", 120.540, 112.000], ["M9", 120.540, 115.000], ["M9", 120.540, 118.000], ["M9", 120.540, 138.000], ["M9", 120.540, 141.000], ["M9", 120.540, 144.000], ["M9", 120.540, 147.000], ["M9", 120.540, 150.000], ["M9", 120.540, 170.000], ["M9", 120.540, 173.000], ["M9", 120.540, 176.000], ["M9", 120.540, 179.000], ["M9", 120.540, 182.000], ["M9", 120.540, 202.000], ["M9", 120.540, 205.000], ["M9", 120.540, 208.000], ["M9", 120.540, 211.000], ["M9", 120.540, 214.000], ["M9", 120.540, 234.000], ["M9", 120.540, 237.000], ["M9", 120.540, 240.000], ["M9", 120.540, 243.000], ["M9", 120.540, 246.000], ["M9", 120.540, 266.000], ["M9", 120.540, 269.000], ["M9", 120.540, 272.000], ["M9", 120.540, 275.000], ["M9", 120.540, 278.000], ["M9", 88.540, 42.000], ["M9", 88.540, 45.000], ["M9", 88.540, 48.000], ["M9", 88.540, 51.000], ["M9", 88.540, 54.000], ["M9", 88.540, 74.000], ["M9", 88.540, 77.000], ["M9", 88.540, 80.000], ["M9", 88.540, 83.000], ["M9", 88.540, 86.000], ["M9", 88.540, 106.000], ["M9", 88.540, 109.000], ["M9", 88.540, 112.000], ["M9", 88.540, 115.000], ["M9", 88.540, 118.000], ["M9", 88.540, 138.000], ["M9", 88.540, 141.000], ["M9", 88.540, 144.000], ["M9", 88.540, 147.000], ["M9", 88.540, 150.000], ["M9", 88.540, 170.000], ["M9", 88.540, 173.000], ["M9", 88.540, 176.000], ["M9", 88.540, 179.000], ["M9", 88.540, 182.000], ["M9", 88.540, 202.000], ["M9", 88.540, 205.000], ["M9", 88.540, 208.000], ["M9", 88.540, 211.000], ["M9", 88.540, 214.000], ["M9", 88.540, 234.000], ["M9", 88.540, 237.000], ["M9", 88.540, 240.000], ["M9", 88.540, 243.000], ["M9", 88.540, 246.000], ["M9", 88.540, 266.000], ["M9", 88.540, 269.000], ["M9", 88.540, 272.000], ["M9", 88.540, 275.000], ["M9", 88.540, 278.000], ["M9", 56.540, 42.000], ["M9", 56.540, 45.000], ["M9", 56.540, 48.000], ["M9", 56.540, 51.000], ["M9", 56.540, 54.000], ["M9", 56.540, 74.000], ["M9", 56.540, 77.000], ["M9", 56.540, 80.000], ["M9", 56.540, 83.000], ["M9", 56.540, 86.000], ["M9", 56.540, 106.000], ["M9", 56.540, 109.000], ["M9", 56.540, 112.000], ["M9", 56.540, 115.000], ["M9", 56.540, 118.000], ["M9", 56.540, 138.000], ["M9", 56.540, 141.000], ["M9", 56.540, 144.000], ["M9", 56.540, 147.000], ["M9", 56.540, 150.000], ["M9", 56.540, 170.000], ["M9", 56.540, 173.000], ["M9", 56.540, 176.000], ["M9", 56.540, 179.000], ["M9", 56.540, 182.000], ["M9", 56.540, 202.000], ["M9", 56.540, 205.000], ["M9", 56.540, 208.000], ["M9", 56.540, 211.000], ["M9", 56.540, 214.000], ["M9", 56.540, 234.000], ["M9", 56.540, 237.000], ["M9", 56.540, 240.000], ["M9", 56.540, 243.000], ["M9", 56.540, 246.000], ["M9", 56.540, 266.000], ["M9", 56.540, 269.000], ["M9", 56.540, 272.000], ["M9", 56.540, 275.000], ["M9", 56.540, 278.000], ["M9", 24.540, 42.000], ["M9", 24.540, 45.000], ["M9", 24.540, 48.000], ["M9", 24.540, 51.000], ["M9", 24.540, 54.000], ["M9", 24.540, 74.000], ["M9", 24.540, 77.000], ["M9", 24.540, 80.000], ["M9", 24.540, 83.000], ["M9", 24.540, 86.000], ["M9", 24.540, 106.000], ["M9", 24.540, 109.000], ["M9", 24.540, 112.000], ["M9", 24.540, 115.000], ["M9", 24.540, 118.000], ["M9", 24.540, 138.000], ["M9", 24.540, 141.000], ["M9", 24.540, 144.000], ["M9", 24.540, 147.000], ["M9", 24.540, 150.000], ["M9", 24.540, 170.000], ["M9", 24.540, 173.000], ["M9", 24.540, 176.000], ["M9", 24.540, 179.000], ["M9", 24.540, 182.000], ["M9", 24.540, 202.000], ["M9", 24.540, 205.000], ["M9", 24.540, 208.000], ["M9", 24.540, 211.000], ["M9", 24.540, 214.000], ["M9", 24.540, 234.000], ["M9", 24.540, 237.000], ["M9", 24.540, 240.000], ["M9", 24.540, 243.000], ["M9", 24.540, 246.000], ["M9", 24.540, 266.000], ["M9", 24.540, 269.000], ["M9", 24.540, 272.000], ["M9", 24.540, 275.000], ["M9", 24.540, 278.000]]
sources.VSS = [["M9", 584.540, 26.000], ["M9", 584.540, 29.000], ["M9", 584.540, 32.000], ["M9", 584.540, 35.000], ["M9", 584.540, 38.000], ["M9", 584.540, 58.000], ["M9", 584.540, 61.000], ["M9", 584.540, 64.000], ["M9", 584.540, 67.000], ["M9", 584.540, 70.000], ["M9", 584.540, 90.000], ["M9", 584.540, 93.000], ["M9", 584.540, 96.000], ["M9", 584.540, 99.000], ["M9", 584.540, 102.000], ["M9", 584.540, 122.000], ["M9", 584.540, 125.000], ["M9", 584.540, 128.000], ["M9", 584.540, 131.000], ["M9", 584.540, 134.000], ["M9", 584.540, 154.000], ["M9", 584.540, 157.000], ["M9", 584.540, 160.000], ["M9", 584.540, 163.000], ["M9", 584.540, 166.000], ["M9", 584.540, 186.000], ["M9", 584.540, 189.000], ["M9", 584.540, 192.000], ["M9", 584.540, 195.000], ["M9", 584.540, 198.000], ["M9", 584.540, 218.000], ["M9", 584.540, 221.000], ["M9", 584.540, 224.000], ["M9", 584.540, 227.000], ["M9", 584.540, 230.000], ["M9", 584.540, 250.000], ["M9", 584.540, 253.000], ["M9", 584.540, 256.000], ["M9", 584.540, 259.000], ["M9", 584.540, 262.000], ["M9", 552.540, 26.000], ["M9", 552.540, 29.000], ["M9", 552.540, 32.000], ["M9", 552.540, 35.000], ["M9", 552.540, 38.000], ["M9", 552.540, 58.000], ["M9", 552.540, 61.000], ["M9", 552.540, 64.000], ["M9", 552.540, 67.000], ["M9", 552.540, 70.000], ["M9", 552.540, 90.000], ["M9", 552.540, 93.000], ["M9", 552.540, 96.000], ["M9", 552.540, 99.000], ["M9", 552.540, 102.000], ["M9", 552.540, 122.000], ["M9", 552.540, 125.000], ["M9", 552.540, 128.000], ["M9", 552.540, 131.000], ["M9", 552.540, 134.000], ["M9", 552.540, 154.000], ["M9", 552.540, 157.000], ["M9", 552.540, 160.000], ["M9", 552.540, 163.000], ["M9", 552.540, 166.000], ["M9", 552.540, 186.000], ["M9", 552.540, 189.000], ["M9", 552.540, 192.000], ["M9", 552.540, 195.000], ["M9", 552.540, 198.000], ["M9", 552.540, 218.000], ["M9", 552.540, 221.000], ["M9", 552.540, 224.000], ["M9", 552.540, 227.000], ["M9", 552.540, 230.000], ["M9", 552.540, 250.000], ["M9", 552.540, 253.000], ["M9", 552.540, 256.000], ["M9", 552.540, 259.000], ["M9", 552.540, 262.000], ["M9", 520.540, 26.000], ["M9", 520.540, 29.000], ["M9", 520.540, 32.000], ["M9", 520.540, 35.000], ["M9", 520.540, 38.000], ["M9", 520.540, 58.000], ["M9", 520.540, 61.000], ["M9", 520.540, 64.000], ["M9", 520.540, 67.000], ["M9", 520.540, 70.000], ["M9", 520.540, 90.000], ["M9", 520.540, 93.000], ["M9", 520.540, 96.000], ["M9", 520.540, 99.000], ["M9", 520.540, 102.000], ["M9", 520.540, 122.000], ["M9", 520.540, 125.000], ["M9", 520.540, 128.000], ["M9", 520.540, 131.000], ["M9", 520.540, 134.000], ["M9", 520.540, 154.000], ["M9", 520.540, 157.000], ["M9", 520.540, 160.000], ["M9", 520.540, 163.000], ["M9", 520.540, 166.000], ["M9", 520.540, 186.000], ["M9", 520.540, 189.000], ["M9", 520.540, 192.000], ["M9", 520.540, 195.000], ["M9", 520.540, 198.000], ["M9", 520.540, 218.000], ["M9", 520.540, 221.000], ["M9", 520.540, 224.000], ["M9", 520.540, 227.000], ["M9", 520.540, 230.000], ["M9", 520.540, 250.000], ["M9", 520.540, 253.000], ["M9", 520.540, 256.000], ["M9", 520.540, 259.000], ["M9", 520.540, 262.000], ["M9", 488.540, 26.000], ["M9", 488.540, 29.000], ["M9", 488.540, 32.000], ["M9", 488.540, 35.000], ["M9", 488.540, 38.000], ["M9", 488.540, 58.000], ["M9", 488.540, 61.000], ["M9", 488.540, 64.000], ["M9", 488.540, 67.000], ["M9", 488.540, 70.000], ["M9", 488.540, 90.000], ["M9", 488.540, 93.000], ["M9", 488.540, 96.000], ["M9", 488.540, 99.000], ["M9", 488.540, 102.000], ["M9", 488.540, 122.000], ["M9", 488.540, 125.000], ["M9", 488.540, 128.000], ["M9", 488.540, 131.000], ["M9", 488.540, 134.000], ["M9", 488.540, 154.000], ["M9", 488.540, 157.000], ["M9", 488.540, 160.000], ["M9", 488.540, 163.000], ["M9", 488.540, 166.000], ["M9", 488.540, 186.000], ["M9", 488.540, 189.000], ["M9", 488.540, 192.000], ["M9", 488.540, 195.000], ["M9", 488.540, 198.000], ["M9", 488.540, 218.000], ["M9", 488.540, 221.000], ["M9", 488.540, 224.000], ["M9", 488.540, 227.000], ["M9", 488.540, 230.000], ["M9", 488.540, 250.000], ["M9", 488.540, 253.000], ["M9", 488.540, 256.000], ["M9", 488.540, 259.000], ["M9", 488.540, 262.000], ["M9", 456.540, 26.000], ["M9", 456.540, 29.000], ["M9", 456.540, 32.000], ["M9", 456.540, 35.000], ["M9", 456.540, 38.000], ["M9", 456.540, 58.000], ["M9", 456.540, 61.000], ["M9", 456.540, 64.000], ["M9", 456.540, 67.000], ["M9", 456.540, 70.000], ["M9", 456.540, 90.000], ["M9", 456.540, 93.000], ["M9", 456.540, 96.000], ["M9", 456.540, 99.000], ["M9", 456.540, 102.000], ["M9", 456.540, 122.000], ["M9", 456.540, 125.000], ["M9", 456.540, 128.000], ["M9", 456.540, 131.000], ["M9", 456.540, 134.000], ["M9", 456.540, 154.000], ["M9", 456.540, 157.000], ["M9", 456.540, 160.000], ["M9", 456.540, 163.000], ["M9", 456.540, 166.000], ["M9", 456.540, 186.000], ["M9", 456.540, 189.000], ["M9", 456.540, 192.000], ["M9", 456.540, 195.000], ["M9", 456.540, 198.000], ["M9", 456.540, 218.000], ["M9", 456.540, 221.000], ["M9", 456.540, 224.000], ["M9", 456.540, 227.000], ["M9", 456.540, 230.000], ["M9", 456.540, 250.000], ["M9", 456.540, 253.000], ["M9", 456.540, 256.000], ["M9", 456.540, 259.000], ["M9", 456.540, 262.000], ["M9", 424.540, 26.000], ["M9", 424.540, 29.000], ["M9", 424.540, 32.000], ["M9", 424.540, 35.000], ["M9", 424.540, 38.000], ["M9", 424.540, 58.000], ["M9", 424.540, 61.000], ["M9", 424.540, 64.000], ["M9", 424.540, 67.000], ["M9", 424.540, 70.000], ["M9", 424.540, 90.000], ["M9", 424.540, 93.000], ["M9", 424.540, 96.000], ["M9", 424.540, 99.000], ["M9", 424.540, 102.000], ["M9", 424.540, 122.000], ["M9", 424.540, 125.000], ["M9", 424.540, 128.000], ["M9", 424.540, 131.000], ["M9", 424.540, 134.000], ["M9", 424.540, 154.000], ["M9", 424.540, 157.000], ["M9", 424.540, 160.000], ["M9", 424.540, 163.000], ["M9", 424.540, 166.000], ["M9", 424.540, 186.000], ["M9", 424.540, 189.000], ["M9", 424.540, 192.000], ["M9", 424.540, 195.000], ["M9", 424.540, 198.000], ["M9", 424.540, 218.000], ["M9", 424.540, 221.000], ["M9", 424.540, 224.000], ["M9", 424.540, 227.000], ["M9", 424.540, 230.000], ["M9", 424.540, 250.000], ["M9", 424.540, 253.000], ["M9", 424.540, 256.000], ["M9", 424.540, 259.000], ["M9", 424.540, 262.000], ["M9", 392.540, 26.000], ["M9", 392.540, 29.000], ["M9", 392.540, 32.000], ["M9", 392.540, 35.000], ["M9", 392.540, 38.000], ["M9", 392.540, 58.000], ["M9", 392.540, 61.000], ["M9", 392.540, 64.000], ["M9", 392.540, 67.000], ["M9", 392.540, 70.000], ["M9", 392.540, 90.000], ["M9", 392.540, 93.000], ["M9", 392.540, 96.000], ["M9", 392.540, 99.000], ["M9", 392.540, 102.000], ["M9", 392.540, 122.000], ["M9", 392.540, 125.000], ["M9", 392.540, 128.000], ["M9", 392.540, 131.000], ["M9", 392.540, 134.000], ["M9", 392.540, 154.000], ["M9", 392.540, 157.000], ["M9", 392.540, 160.000], ["M9", 392.540, 163.000], ["M9", 392.540, 166.000], ["M9", 392.540, 186.000], ["M9", 392.540, 189.000], ["M9", 392.540, 192.000], ["M9", 392.540, 195.000], ["M9", 392.540, 198.000], ["M9", 392.540, 218.000], ["M9", 392.540, 221.000], ["M9", 392.540, 224.000], ["M9", 392.540, 227.000], ["M9", 392.540, 230.000], ["M9", 392.540, 250.000], ["M9", 392.540, 253.000], ["M9", 392.540, 256.000], ["M9", 392.540, 259.000], ["M9", 392.540, 262.000], ["M9", 360.540, 26.000], ["M9", 360.540, 29.000], ["M9", 360.540, 32.000], ["M9", 360.540, 35.000], ["M9", 360.540, 38.000], ["M9", 360.540, 58.000], ["M9", 360.540, 61.000], ["M9", 360.540, 64.000], ["M9", 360.540, 67.000], ["M9", 360.540, 70.000], ["M9", 360.540, 90.000], ["M9", 360.540, 93.000], ["M9", 360.540, 96.000], ["M9", 360.540, 99.000], ["M9", 360.540, 102.000], ["M9", 360.540, 122.000], ["M9", 360.540, 125.000], ["M9", 360.540, 128.000], ["M9", 360.540, 131.000], ["M9", 360.540, 134.000], ["M9", 360.540, 154.000], ["M9", 360.540, 157.000], ["M9", 360.540, 160.000], ["M9", 360.540, 163.000], ["M9", 360.540, 166.000], ["M9", 360.540, 186.000], ["M9", 360.540, 189.000], ["M9", 360.540, 192.000], ["M9", 360.540, 195.000], ["M9", 360.540, 198.000], ["M9", 360.540, 218.000], ["M9", 360.540, 221.000], ["M9", 360.540, 224.000], ["M9", 360.540, 227.000], ["M9", 360.540, 230.000], ["M9", 360.540, 250.000], ["M9", 360.540, 253.000], ["M9", 360.540, 256.000], ["M9", 360.540, 259.000], ["M9", 360.540, 262.000], ["M9", 328.540, 26.000], ["M9", 328.540, 29.000], ["M9", 328.540, 32.000], ["M9", 328.540, 35.000], ["M9", 328.540, 38.000], ["M9", 328.540, 58.000], ["M9", 328.540, 61.000], ["M9", 328.540, 64.000], ["M9", 328.540, 67.000], ["M9", 328.540, 70.000], ["M9", 328.540, 90.000], ["M9", 328.540, 93.000], ["M9", 328.540, 96.000], ["M9", 328.540, 99.000], ["M9", 328.540, 102.000], ["M9", 328.540, 122.000], ["M9", 328.540, 125.000], ["M9", 328.540, 128.000], ["M9", 328.540, 131.000], ["M9", 328.540, 134.000], ["M9", 328.540, 154.000], ["M9", 328.540, 157.000], ["M9", 328.540, 160.000], ["M9", 328.540, 163.000], ["M9", 328.540, 166.000], ["M9", 328.540, 186.000], ["M9", 328.540, 189.000], ["M9", 328.540, 192.000], ["M9", 328.540, 195.000], ["M9", 328.540, 198.000], ["M9", 328.540, 218.000], ["M9", 328.540, 221.000], ["M9", 328.540, 224.000], ["M9", 328.540, 227.000], ["M9", 328.540, 230.000], ["M9", 328.540, 250.000], ["M9", 328.540, 253.000], ["M9", 328.540, 256.000], ["M9", 328.540, 259.000], ["M9", 328.540, 262.000], ["M9", 296.540, 26.000], ["M9", 296.540, 29.000], ["M9", 296.540, 32.000], ["M9", 296.540, 35.000], ["M9", 296.540, 38.000], ["M9", 296.540, 58.000], ["M9", 296.540, 61.000], ["M9", 296.540, 64.000], ["M9", 296.540, 67.000], ["M9", 296.540, 70.000], ["M9", 296.540, 90.000], ["M9", 296.540, 93.000], ["M9", 296.540, 96.000], ["M9", 296.540, 99.000], ["M9", 296.540, 102.000], ["M9", 296.540, 122.000], ["M9", 296.540, 125.000], ["M9", 296.540, 128.000], ["M9", 296.540, 131.000], ["M9", 296.540, 134.000], ["M9", 296.540, 154.000], ["M9", 296.540, 157.000], ["M9", 296.540, 160.000], ["M9", 296.540, 163.000], ["M9", 296.540, 166.000], ["M9", 296.540, 186.000], ["M9", 296.540, 189.000], ["M9", 296.540, 192.000], ["M9", 296.540, 195.000], ["M9", 296.540, 198.000], ["M9", 296.540, 218.000], ["M9", 296.540, 221.000], ["M9", 296.540, 224.000], ["M9", 296.540, 227.000], ["M9", 296.540, 230.000], ["M9", 296.540, 250.000], ["M9", 296.540, 253.000], ["M9", 296.540, 256.000], ["M9", 296.540, 259.000], ["M9", 296.540, 262.000], ["M9", 264.540, 26.000], ["M9", 264.540, 29.000], ["M9", 264.540, 32.000], ["M9", 264.540, 35.000], ["M9", 264.540, 38.000], ["M9", 264.540, 58.000], ["M9", 264.540, 61.000], ["M9", 264.540, 64.000], ["M9", 264.540, 67.000], ["M9", 264.540, 70.000], ["M9", 264.540, 90.000], ["M9", 264.540, 93.000], ["M9", 264.540, 96.000], ["M9", 264.540, 99.000], ["M9", 264.540, 102.000], ["M9", 264.540, 122.000], ["M9", 264.540, 125.000], ["M9", 264.540, 128.000], ["M9", 264.540, 131.000], ["M9", 264.540, 134.000], ["M9", 264.540, 154.000], ["M9", 264.540, 157.000], ["M9", 264.540, 160.000], ["M9", 264.540, 163.000], ["M9", 264.540, 166.000], ["M9", 264.540, 186.000], ["M9", 264.540, 189.000], ["M9", 264.540, 192.000], ["M9", 264.540, 195.000], ["M9", 264.540, 198.000], ["M9", 264.540, 218.000], ["M9", 264.540, 221.000], ["M9", 264.540, 224.000], ["M9", 264.540, 227.000], ["M9", 264.540, 230.000], ["M9", 264.540, 250.000], ["M9", 264.540, 253.000], ["M9", 264.540, 256.000], ["M9", 264.540, 259.000], ["M9", 264.540, 262.000], ["M9", 232.540, 26.000], ["M9", 232.540, 29.000], ["M9", 232.540, 32.000], ["M9", 232.540, 35.000], ["M9", 232.540, 38.000], ["M9", 232.540, 58.000], ["M9", 232.540, 61.000], ["M9", 232.540, 64.000], ["M9", 232.540, 67.000], ["M9", 232.540, 70.000], ["M9", 232.540, 90.000], ["M9", 232.540, 93.000], ["M9", 232.540, 96.000], ["M9", 232.540, 99.000], ["M9", 232.540, 102.000], ["M9", 232.540, 122.000], ["M9", 232.540, 125.000], ["M9", 232.540, 128.000], ["M9", 232.540, 131.000], ["M9", 232.540, 134.000], ["M9", 232.540, 154.000], ["M9", 232.540, 157.000], ["M9", 232.540, 160.000], ["M9", 232.540, 163.000], ["M9", 232.540, 166.000], ["M9", 232.540, 186.000], ["M9", 232.540, 189.000], ["M9", 232.540, 192.000], ["M9", 232.540, 195.000], ["M9", 232.540, 198.000], ["M9", 232.540, 218.000], ["M9", 232.540, 221.000], ["M9", 232.540, 224.000], ["M9", 232.540, 227.000], ["M9", 232.540, 230.000], ["M9", 232.540, 250.000], ["M9", 232.540, 253.000], ["M9", 232.540, 256.000], ["M9", 232.540, 259.000], ["M9", 232.540, 262.000], ["M9", 200.540, 26.000], ["M9", 200.540, 29.000], ["M9", 200.540, 32.000], ["M9", 200.540, 35.000], ["M9", 200.540, 38.000], ["M9", 200.540, 58.000], ["M9", 200.540, 61.000], ["M9", 200.540, 64.000], ["M9", 200.540, 67.000], ["M9", 200.540, 70.000], ["M9", 200.540, 90.000], ["M9", 200.540, 93.000], ["M9", 200.540, 96.000], ["M9", 200.540, 99.000], ["M9", 200.540, 102.000], ["M9", 200.540, 122.000], ["M9", 200.540, 125.000], ["M9", 200.540, 128.000], ["M9", 200.540, 131.000], ["M9", 200.540, 134.000], ["M9", 200.540, 154.000], ["M9", 200.540, 157.000], ["M9", 200.540, 160.000], ["M9", 200.540, 163.000], ["M9", 200.540, 166.000], ["M9", 200.540, 186.000], ["M9", 200.540, 189.000], ["M9", 200.540, 192.000], ["M9", 200.540, 195.000], ["M9", 200.540, 198.000], ["M9", 200.540, 218.000], ["M9", 200.540, 221.000], ["M9", 200.540, 224.000], ["M9", 200.540, 227.000], ["M9", 200.540, 230.000], ["M9", 200.540, 250.000], ["M9", 200.540, 253.000], ["M9", 200.540, 256.000], ["M9", 200.540, 259.000], ["M9", 200.540, 262.000], ["M9", 168.540, 26.000], ["M9", 168.540, 29.000], ["M9", 168.540, 32.000], ["M9", 168.540, 35.000], ["M9", 168.540, 38.000], ["M9", 168.540, 58.000], ["M9", 168.540, 61.000], ["M9", 168.540, 64.000], ["M9", 168.540, 67.000], ["M9", 168.540, 70.000], ["M9", 168.540, 90.000], ["M9", 168.540, 93.000], ["M9", 168.540, 96.000], ["M9", 168.540, 99.000], ["M9", 168.540, 102.000], ["M9", 168.540, 122.000], ["M9", 168.540, 125.000], ["M9", 168.540, 128.000], ["M9", 168.540, 131.000], ["M9", 168.540, 134.000], ["M9", 168.540, 154.000], ["M9", 168.540, 157.000], ["M9", 168.540, 160.000], ["M9", 168.540, 163.000], ["M9", 168.540, 166.000], ["M9", 168.540, 186.000], ["M9", 168.540, 189.000], ["M9", 168.540, 192.000], ["M9", 168.540, 195.000], ["M9", 168.540, 198.000], ["M9", 168.540, 218.000], ["M9", 168.540, 221.000], ["M9", 168.540, 224.000], ["M9", 168.540, 227.000], ["M9", 168.540, 230.000], ["M9", 168.540, 250.000], ["M9", 168.540, 253.000], ["M9", 168.540, 256.000], ["M9", 168.540, 259.000], ["M9", 168.540, 262.000], ["M9", 136.540, 26.000], ["M9", 136.540, 29.000], ["M9", 136.540, 32.000], ["M9", 136.540, 35.000], ["M9", 136.540, 38.000], ["M9", 136.540, 58.000], ["M9", 136.540, 61.000], ["M9", 136.540, 64.000], ["M9", 136.540, 67.000], ["M9", 136.540, 70.000], ["M9", 136.540, 90.000], ["M9", 136.540, 93.000], ["M9", 136.540, 96.000], ["M9", 136.540, 99.000], ["M9", 136.540, 102.000], ["M9", 136.540, 122.000], ["M9", 136.540, 125.000], ["M9", 136.540, 128.000], ["M9", 136.540, 131.000], ["M9", 136.540, 134.000], ["M9", 136.540, 154.000], ["M9", 136.540, 157.000], ["M9", 136.540, 160.000], ["M9", 136.540, 163.000], ["M9", 136.540, 166.000], ["M9", 136.540, 186.000], ["M9", 136.540, 189.000], ["M9", 136.540, 192.000], ["M9", 136.540, 195.000], ["M9", 136.540, 198.000], ["M9", 136.540, 218.000], ["M9", 136.540, 221.000], ["M9", 136.540, 224.000], ["M9", 136.540, 227.000], ["M9", 136.540, 230.000], ["M9", 136.540, 250.000], ["M9", 136.540, 253.000], ["M9", 136.540, 256.000], ["M9", 136.540, 259.000], ["M9", 136.540, 262.000], ["M9", 104.540, 26.000], ["M9", 104.540, 29.000], ["M9", 104.540, 32.000], ["M9", 104.540, 35.000], ["M9", 104.540, 38.000], ["M9", 104.540, 58.000], ["M9", 104.540, 61.000], ["M9", 104.540, 64.000], ["M9", 104.540, 67.000], ["M9", 104.540, 70.000], ["M9", 104.540, 90.000], ["M9", 104.540, 93.000], ["M9", 104.540, 96.000], ["M9", 104.540, 99.000], ["M9", 104.540, 102.000], ["M9", 104.540, 122.000], ["M9", 104.540, 125.000], ["M9", 104.540, 128.000], ["M9", 104.540, 131.000], ["M9", 104.540, 134.000], ["M9", 104.540, 154.000], ["M9", 104.540, 157.000], ["M9", 104.540, 160.000], ["M9", 104.540, 163.000], ["M9", 104.540, 166.000], ["M9", 104.540, 186.000], ["M9", 104.540, 189.000], ["M9", 104.540, 192.000], ["M9", 104.540, 195.000], ["M9", 104.540, 198.000], ["M9", 104.540, 218.000], ["M9", 104.540, 221.000], ["M9", 104.540, 224.000], ["M9", 104.540, 227.000], ["M9", 104.540, 230.000], ["M9", 104.540, 250.000], ["M9", 104.540, 253.000], ["M9", 104.540, 256.000], ["M9", 104.540, 259.000], ["M9", 104.540, 262.000], ["M9", 72.540, 26.000], ["M9", 72.540, 29.000], ["M9", 72.540, 32.000], ["M9", 72.540, 35.000], ["M9", 72.540, 38.000], ["M9", 72.540, 58.000], ["M9", 72.540, 61.000], ["M9", 72.540, 64.000], ["M9", 72.540, 67.000], ["M9", 72.540, 70.000], ["M9", 72.540, 90.000], ["M9", 72.540, 93.000], ["M9", 72.540, 96.000], ["M9", 72.540, 99.000], ["M9", 72.540, 102.000], ["M9", 72.540, 122.000], ["M9", 72.540, 125.000], ["M9", 72.540, 128.000], ["M9", 72.540, 131.000], ["M9", 72.540, 134.000], ["M9", 72.540, 154.000], ["M9", 72.540, 157.000], ["M9", 72.540, 160.000], ["M9", 72.540, 163.000], ["M9", 72.540, 166.000], ["M9", 72.540, 186.000], ["M9", 72.540, 189.000], ["M9", 72.540, 192.000], ["M9", 72.540, 195.000], ["M9", 72.540, 198.000], ["M9", 72.540, 218.000], ["M9", 72.540, 221.000], ["M9", 72.540, 224.000], ["M9", 72.540, 227.000], ["M9", 72.540, 230.000], ["M9", 72.540, 250.000], ["M9", 72.540, 253.000], ["M9", 72.540, 256.000], ["M9", 72.540, 259.000], ["M9", 72.540, 262.000], ["M9", 40.540, 26.000], ["M9", 40.540, 29.000], ["M9", 40.540, 32.000], ["M9", 40.540, 35.000], ["M9", 40.540, 38.000], ["M9", 40.540, 58.000], ["M9", 40.540, 61.000], ["M9", 40.540, 64.000], ["M9", 40.540, 67.000], ["M9", 40.540, 70.000], ["M9", 40.540, 90.000], ["M9", 40.540, 93.000], ["M9", 40.540, 96.000], ["M9", 40.540, 99.000], ["M9", 40.540, 102.000], ["M9", 40.540, 122.000], ["M9", 40.540, 125.000], ["M9", 40.540, 128.000], ["M9", 40.540, 131.000], ["M9", 40.540, 134.000], ["M9", 40.540, 154.000], ["M9", 40.540, 157.000], ["M9", 40.540, 160.000], ["M9", 40.540, 163.000], ["M9", 40.540, 166.000], ["M9", 40.540, 186.000], ["M9", 40.540, 189.000], ["M9", 40.540, 192.000], ["M9", 40.540, 195.000], ["M9", 40.540, 198.000], ["M9", 40.540, 218.000], ["M9", 40.540, 221.000], ["M9", 40.540, 224.000], ["M9", 40.540, 227.000], ["M9", 40.540, 230.000], ["M9", 40.540, 250.000], ["M9", 40.540, 253.000], ["M9", 40.540, 256.000], ["M9", 40.540, 259.000], ["M9", 40.540, 262.000], ["M9", 8.540, 26.000], ["M9", 8.540, 29.000], ["M9", 8.540, 32.000], ["M9", 8.540, 35.000], ["M9", 8.540, 38.000], ["M9", 8.540, 58.000], ["M9", 8.540, 61.000], ["M9", 8.540, 64.000], ["M9", 8.540, 67.000], ["M9", 8.540, 70.000], ["M9", 8.540, 90.000], ["M9", 8.540, 93.000], ["M9", 8.540, 96.000], ["M9", 8.540, 99.000], ["M9", 8.540, 102.000], ["M9", 8.540, 122.000], ["M9", 8.540, 125.000], ["M9", 8.540, 128.000], ["M9", 8.540, 131.000], ["M9", 8.540, 134.000], ["M9", 8.540, 154.000], ["M9", 8.540, 157.000], ["M9", 8.540, 160.000], ["M9", 8.540, 163.000], ["M9", 8.540, 166.000], ["M9", 8.540, 186.000], ["M9", 8.540, 189.000], ["M9", 8.540, 192.000], ["M9", 8.540, 195.000], ["M9", 8.540, 198.000], ["M9", 8.540, 218.000], ["M9", 8.540, 221.000], ["M9", 8.540, 224.000], ["M9", 8.540, 227.000], ["M9", 8.540, 230.000], ["M9", 8.540, 250.000], ["M9", 8.540, 253.000], ["M9", 8.540, 256.000], ["M9", 8.540, 259.000], ["M9", 8.540, 262.000]]
