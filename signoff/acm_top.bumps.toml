# Generated from the top's power grid stage (flow/bumps.tcl), copied by make bumps-config
# Bump sources of acm_top, written by the power grid stage
# 5 x 7 bumps at 50.0 um, pads of 16.0 um, first at 42.560 25.230 um
[power]
sources.VDD = [
    ["M9", 48.330, 19.897],
    ["M9", 48.330, 25.230],
    ["M9", 48.330, 30.563],
    ["M9", 42.930, 19.897],
    ["M9", 42.930, 25.230],
    ["M9", 42.930, 30.563],
    ["M9", 37.530, 19.897],
    ["M9", 37.530, 25.230],
    ["M9", 37.530, 30.563],
    ["M9", 48.330, 119.897],
    ["M9", 48.330, 125.230],
    ["M9", 48.330, 130.563],
    ["M9", 42.930, 119.897],
    ["M9", 42.930, 125.230],
    ["M9", 42.930, 130.563],
    ["M9", 37.530, 119.897],
    ["M9", 37.530, 125.230],
    ["M9", 37.530, 130.563],
    ["M9", 48.330, 219.897],
    ["M9", 48.330, 225.230],
    ["M9", 48.330, 230.563],
    ["M9", 42.930, 219.897],
    ["M9", 42.930, 225.230],
    ["M9", 42.930, 230.563],
    ["M9", 37.530, 219.897],
    ["M9", 37.530, 225.230],
    ["M9", 37.530, 230.563],
    ["M9", 48.330, 319.897],
    ["M9", 48.330, 325.230],
    ["M9", 48.330, 330.563],
    ["M9", 42.930, 319.897],
    ["M9", 42.930, 325.230],
    ["M9", 42.930, 330.563],
    ["M9", 37.530, 319.897],
    ["M9", 37.530, 325.230],
    ["M9", 37.530, 330.563],
    ["M9", 96.930, 69.897],
    ["M9", 96.930, 75.230],
    ["M9", 96.930, 80.563],
    ["M9", 91.530, 69.897],
    ["M9", 91.530, 75.230],
    ["M9", 91.530, 80.563],
    ["M9", 86.130, 69.897],
    ["M9", 86.130, 75.230],
    ["M9", 86.130, 80.563],
    ["M9", 96.930, 169.897],
    ["M9", 96.930, 175.230],
    ["M9", 96.930, 180.563],
    ["M9", 91.530, 169.897],
    ["M9", 91.530, 175.230],
    ["M9", 91.530, 180.563],
    ["M9", 86.130, 169.897],
    ["M9", 86.130, 175.230],
    ["M9", 86.130, 180.563],
    ["M9", 96.930, 269.897],
    ["M9", 96.930, 275.230],
    ["M9", 96.930, 280.563],
    ["M9", 91.530, 269.897],
    ["M9", 91.530, 275.230],
    ["M9", 91.530, 280.563],
    ["M9", 86.130, 269.897],
    ["M9", 86.130, 275.230],
    ["M9", 86.130, 280.563],
    ["M9", 145.530, 19.897],
    ["M9", 145.530, 25.230],
    ["M9", 145.530, 30.563],
    ["M9", 140.130, 19.897],
    ["M9", 140.130, 25.230],
    ["M9", 140.130, 30.563],
    ["M9", 134.730, 19.897],
    ["M9", 134.730, 25.230],
    ["M9", 134.730, 30.563],
    ["M9", 145.530, 119.897],
    ["M9", 145.530, 125.230],
    ["M9", 145.530, 130.563],
    ["M9", 140.130, 119.897],
    ["M9", 140.130, 125.230],
    ["M9", 140.130, 130.563],
    ["M9", 134.730, 119.897],
    ["M9", 134.730, 125.230],
    ["M9", 134.730, 130.563],
    ["M9", 145.530, 219.897],
    ["M9", 145.530, 225.230],
    ["M9", 145.530, 230.563],
    ["M9", 140.130, 219.897],
    ["M9", 140.130, 225.230],
    ["M9", 140.130, 230.563],
    ["M9", 134.730, 219.897],
    ["M9", 134.730, 225.230],
    ["M9", 134.730, 230.563],
    ["M9", 145.530, 319.897],
    ["M9", 145.530, 325.230],
    ["M9", 145.530, 330.563],
    ["M9", 140.130, 319.897],
    ["M9", 140.130, 325.230],
    ["M9", 140.130, 330.563],
    ["M9", 134.730, 319.897],
    ["M9", 134.730, 325.230],
    ["M9", 134.730, 330.563],
    ["M9", 199.530, 69.897],
    ["M9", 199.530, 75.230],
    ["M9", 199.530, 80.563],
    ["M9", 194.130, 69.897],
    ["M9", 194.130, 75.230],
    ["M9", 194.130, 80.563],
    ["M9", 188.730, 69.897],
    ["M9", 188.730, 75.230],
    ["M9", 188.730, 80.563],
    ["M9", 199.530, 169.897],
    ["M9", 199.530, 175.230],
    ["M9", 199.530, 180.563],
    ["M9", 194.130, 169.897],
    ["M9", 194.130, 175.230],
    ["M9", 194.130, 180.563],
    ["M9", 188.730, 169.897],
    ["M9", 188.730, 175.230],
    ["M9", 188.730, 180.563],
    ["M9", 199.530, 269.897],
    ["M9", 199.530, 275.230],
    ["M9", 199.530, 280.563],
    ["M9", 194.130, 269.897],
    ["M9", 194.130, 275.230],
    ["M9", 194.130, 280.563],
    ["M9", 188.730, 269.897],
    ["M9", 188.730, 275.230],
    ["M9", 188.730, 280.563],
    ["M9", 248.130, 19.897],
    ["M9", 248.130, 25.230],
    ["M9", 248.130, 30.563],
    ["M9", 242.730, 19.897],
    ["M9", 242.730, 25.230],
    ["M9", 242.730, 30.563],
    ["M9", 237.330, 19.897],
    ["M9", 237.330, 25.230],
    ["M9", 237.330, 30.563],
    ["M9", 248.130, 119.897],
    ["M9", 248.130, 125.230],
    ["M9", 248.130, 130.563],
    ["M9", 242.730, 119.897],
    ["M9", 242.730, 125.230],
    ["M9", 242.730, 130.563],
    ["M9", 237.330, 119.897],
    ["M9", 237.330, 125.230],
    ["M9", 237.330, 130.563],
    ["M9", 248.130, 219.897],
    ["M9", 248.130, 225.230],
    ["M9", 248.130, 230.563],
    ["M9", 242.730, 219.897],
    ["M9", 242.730, 225.230],
    ["M9", 242.730, 230.563],
    ["M9", 237.330, 219.897],
    ["M9", 237.330, 225.230],
    ["M9", 237.330, 230.563],
    ["M9", 248.130, 319.897],
    ["M9", 248.130, 325.230],
    ["M9", 248.130, 330.563],
    ["M9", 242.730, 319.897],
    ["M9", 242.730, 325.230],
    ["M9", 242.730, 330.563],
    ["M9", 237.330, 319.897],
    ["M9", 237.330, 325.230],
    ["M9", 237.330, 330.563],
]
sources.VSS = [
    ["M9", 45.630, 69.897],
    ["M9", 45.630, 75.230],
    ["M9", 45.630, 80.563],
    ["M9", 40.230, 69.897],
    ["M9", 40.230, 75.230],
    ["M9", 40.230, 80.563],
    ["M9", 34.830, 69.897],
    ["M9", 34.830, 75.230],
    ["M9", 34.830, 80.563],
    ["M9", 45.630, 169.897],
    ["M9", 45.630, 175.230],
    ["M9", 45.630, 180.563],
    ["M9", 40.230, 169.897],
    ["M9", 40.230, 175.230],
    ["M9", 40.230, 180.563],
    ["M9", 34.830, 169.897],
    ["M9", 34.830, 175.230],
    ["M9", 34.830, 180.563],
    ["M9", 45.630, 269.897],
    ["M9", 45.630, 275.230],
    ["M9", 45.630, 280.563],
    ["M9", 40.230, 269.897],
    ["M9", 40.230, 275.230],
    ["M9", 40.230, 280.563],
    ["M9", 34.830, 269.897],
    ["M9", 34.830, 275.230],
    ["M9", 34.830, 280.563],
    ["M9", 99.630, 19.897],
    ["M9", 99.630, 25.230],
    ["M9", 99.630, 30.563],
    ["M9", 94.230, 19.897],
    ["M9", 94.230, 25.230],
    ["M9", 94.230, 30.563],
    ["M9", 88.830, 19.897],
    ["M9", 88.830, 25.230],
    ["M9", 88.830, 30.563],
    ["M9", 99.630, 119.897],
    ["M9", 99.630, 125.230],
    ["M9", 99.630, 130.563],
    ["M9", 94.230, 119.897],
    ["M9", 94.230, 125.230],
    ["M9", 94.230, 130.563],
    ["M9", 88.830, 119.897],
    ["M9", 88.830, 125.230],
    ["M9", 88.830, 130.563],
    ["M9", 99.630, 219.897],
    ["M9", 99.630, 225.230],
    ["M9", 99.630, 230.563],
    ["M9", 94.230, 219.897],
    ["M9", 94.230, 225.230],
    ["M9", 94.230, 230.563],
    ["M9", 88.830, 219.897],
    ["M9", 88.830, 225.230],
    ["M9", 88.830, 230.563],
    ["M9", 99.630, 319.897],
    ["M9", 99.630, 325.230],
    ["M9", 99.630, 330.563],
    ["M9", 94.230, 319.897],
    ["M9", 94.230, 325.230],
    ["M9", 94.230, 330.563],
    ["M9", 88.830, 319.897],
    ["M9", 88.830, 325.230],
    ["M9", 88.830, 330.563],
    ["M9", 148.230, 69.897],
    ["M9", 148.230, 75.230],
    ["M9", 148.230, 80.563],
    ["M9", 142.830, 69.897],
    ["M9", 142.830, 75.230],
    ["M9", 142.830, 80.563],
    ["M9", 137.430, 69.897],
    ["M9", 137.430, 75.230],
    ["M9", 137.430, 80.563],
    ["M9", 148.230, 169.897],
    ["M9", 148.230, 175.230],
    ["M9", 148.230, 180.563],
    ["M9", 142.830, 169.897],
    ["M9", 142.830, 175.230],
    ["M9", 142.830, 180.563],
    ["M9", 137.430, 169.897],
    ["M9", 137.430, 175.230],
    ["M9", 137.430, 180.563],
    ["M9", 148.230, 269.897],
    ["M9", 148.230, 275.230],
    ["M9", 148.230, 280.563],
    ["M9", 142.830, 269.897],
    ["M9", 142.830, 275.230],
    ["M9", 142.830, 280.563],
    ["M9", 137.430, 269.897],
    ["M9", 137.430, 275.230],
    ["M9", 137.430, 280.563],
    ["M9", 196.830, 19.897],
    ["M9", 196.830, 25.230],
    ["M9", 196.830, 30.563],
    ["M9", 191.430, 19.897],
    ["M9", 191.430, 25.230],
    ["M9", 191.430, 30.563],
    ["M9", 186.030, 19.897],
    ["M9", 186.030, 25.230],
    ["M9", 186.030, 30.563],
    ["M9", 196.830, 119.897],
    ["M9", 196.830, 125.230],
    ["M9", 196.830, 130.563],
    ["M9", 191.430, 119.897],
    ["M9", 191.430, 125.230],
    ["M9", 191.430, 130.563],
    ["M9", 186.030, 119.897],
    ["M9", 186.030, 125.230],
    ["M9", 186.030, 130.563],
    ["M9", 196.830, 219.897],
    ["M9", 196.830, 225.230],
    ["M9", 196.830, 230.563],
    ["M9", 191.430, 219.897],
    ["M9", 191.430, 225.230],
    ["M9", 191.430, 230.563],
    ["M9", 186.030, 219.897],
    ["M9", 186.030, 225.230],
    ["M9", 186.030, 230.563],
    ["M9", 196.830, 319.897],
    ["M9", 196.830, 325.230],
    ["M9", 196.830, 330.563],
    ["M9", 191.430, 319.897],
    ["M9", 191.430, 325.230],
    ["M9", 191.430, 330.563],
    ["M9", 186.030, 319.897],
    ["M9", 186.030, 325.230],
    ["M9", 186.030, 330.563],
    ["M9", 245.430, 69.897],
    ["M9", 245.430, 75.230],
    ["M9", 245.430, 80.563],
    ["M9", 240.030, 69.897],
    ["M9", 240.030, 75.230],
    ["M9", 240.030, 80.563],
    ["M9", 234.630, 69.897],
    ["M9", 234.630, 75.230],
    ["M9", 234.630, 80.563],
    ["M9", 245.430, 169.897],
    ["M9", 245.430, 175.230],
    ["M9", 245.430, 180.563],
    ["M9", 240.030, 169.897],
    ["M9", 240.030, 175.230],
    ["M9", 240.030, 180.563],
    ["M9", 234.630, 169.897],
    ["M9", 234.630, 175.230],
    ["M9", 234.630, 180.563],
    ["M9", 245.430, 269.897],
    ["M9", 245.430, 275.230],
    ["M9", 245.430, 280.563],
    ["M9", 240.030, 269.897],
    ["M9", 240.030, 275.230],
    ["M9", 240.030, 280.563],
    ["M9", 234.630, 269.897],
    ["M9", 234.630, 275.230],
    ["M9", 234.630, 280.563],
]
