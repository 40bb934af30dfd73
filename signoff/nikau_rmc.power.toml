# written by scripts/power_sources.py from build/nikau_rmc/floorplan.odb: one feed point every 50 um along each M9 strap,
# where the NIC's bumps will stand
[power.sources]
VDD = [
  ["M9", 7.16, 25],
  ["M9", 7.16, 75],
  ["M9", 7.16, 125],
  ["M9", 7.16, 175],
  ["M9", 7.16, 225],
  ["M9", 7.16, 275],
  ["M9", 7.16, 325],
  ["M9", 32.16, 25],
  ["M9", 32.16, 75],
  ["M9", 32.16, 125],
  ["M9", 32.16, 175],
  ["M9", 32.16, 225],
  ["M9", 32.16, 275],
  ["M9", 32.16, 325],
  ["M9", 57.16, 25],
  ["M9", 57.16, 75],
  ["M9", 57.16, 125],
  ["M9", 57.16, 175],
  ["M9", 57.16, 225],
  ["M9", 57.16, 275],
  ["M9", 57.16, 325],
  ["M9", 82.16, 25],
  ["M9", 82.16, 75],
  ["M9", 82.16, 125],
  ["M9", 82.16, 175],
  ["M9", 82.16, 225],
  ["M9", 82.16, 275],
  ["M9", 82.16, 325],
  ["M9", 107.16, 25],
  ["M9", 107.16, 75],
  ["M9", 107.16, 125],
  ["M9", 107.16, 175],
  ["M9", 107.16, 225],
  ["M9", 107.16, 275],
  ["M9", 107.16, 325],
  ["M9", 132.16, 25],
  ["M9", 132.16, 75],
  ["M9", 132.16, 125],
  ["M9", 132.16, 175],
  ["M9", 132.16, 225],
  ["M9", 132.16, 275],
  ["M9", 132.16, 325],
  ["M9", 157.16, 25],
  ["M9", 157.16, 75],
  ["M9", 157.16, 125],
  ["M9", 157.16, 175],
  ["M9", 157.16, 225],
  ["M9", 157.16, 275],
  ["M9", 157.16, 325],
  ["M9", 182.16, 25],
  ["M9", 182.16, 75],
  ["M9", 182.16, 125],
  ["M9", 182.16, 175],
  ["M9", 182.16, 225],
  ["M9", 182.16, 275],
  ["M9", 182.16, 325],
  ["M9", 207.16, 25],
  ["M9", 207.16, 75],
  ["M9", 207.16, 125],
  ["M9", 207.16, 175],
  ["M9", 207.16, 225],
  ["M9", 207.16, 275],
  ["M9", 207.16, 325],
  ["M9", 232.16, 25],
  ["M9", 232.16, 75],
  ["M9", 232.16, 125],
  ["M9", 232.16, 175],
  ["M9", 232.16, 225],
  ["M9", 232.16, 275],
  ["M9", 232.16, 325],
  ["M9", 257.16, 25],
  ["M9", 257.16, 75],
  ["M9", 257.16, 125],
  ["M9", 257.16, 175],
  ["M9", 257.16, 225],
  ["M9", 257.16, 275],
  ["M9", 257.16, 325],
  ["M9", 282.16, 25],
  ["M9", 282.16, 75],
  ["M9", 282.16, 125],
  ["M9", 282.16, 175],
  ["M9", 282.16, 225],
  ["M9", 282.16, 275],
  ["M9", 282.16, 325],
  ["M9", 307.16, 25],
  ["M9", 307.16, 75],
  ["M9", 307.16, 125],
  ["M9", 307.16, 175],
  ["M9", 307.16, 225],
  ["M9", 307.16, 275],
  ["M9", 307.16, 325],
  ["M9", 332.16, 25],
  ["M9", 332.16, 75],
  ["M9", 332.16, 125],
  ["M9", 332.16, 175],
  ["M9", 332.16, 225],
  ["M9", 332.16, 275],
  ["M9", 332.16, 325],
  ["M9", 357.16, 25],
  ["M9", 357.16, 75],
  ["M9", 357.16, 125],
  ["M9", 357.16, 175],
  ["M9", 357.16, 225],
  ["M9", 357.16, 275],
  ["M9", 357.16, 325],
  ["M9", 382.16, 25],
  ["M9", 382.16, 75],
  ["M9", 382.16, 125],
  ["M9", 382.16, 175],
  ["M9", 382.16, 225],
  ["M9", 382.16, 275],
  ["M9", 382.16, 325],
  ["M9", 407.16, 25],
  ["M9", 407.16, 75],
  ["M9", 407.16, 125],
  ["M9", 407.16, 175],
  ["M9", 407.16, 225],
  ["M9", 407.16, 275],
  ["M9", 407.16, 325],
  ["M9", 432.16, 25],
  ["M9", 432.16, 75],
  ["M9", 432.16, 125],
  ["M9", 432.16, 175],
  ["M9", 432.16, 225],
  ["M9", 432.16, 275],
  ["M9", 432.16, 325],
  ["M9", 457.16, 25],
  ["M9", 457.16, 75],
  ["M9", 457.16, 125],
  ["M9", 457.16, 175],
  ["M9", 457.16, 225],
  ["M9", 457.16, 275],
  ["M9", 457.16, 325],
  ["M9", 482.16, 25],
  ["M9", 482.16, 75],
  ["M9", 482.16, 125],
  ["M9", 482.16, 175],
  ["M9", 482.16, 225],
  ["M9", 482.16, 275],
  ["M9", 482.16, 325],
  ["M9", 507.16, 25],
  ["M9", 507.16, 75],
  ["M9", 507.16, 125],
  ["M9", 507.16, 175],
  ["M9", 507.16, 225],
  ["M9", 507.16, 275],
  ["M9", 507.16, 325],
  ["M9", 532.16, 25],
  ["M9", 532.16, 75],
  ["M9", 532.16, 125],
  ["M9", 532.16, 175],
  ["M9", 532.16, 225],
  ["M9", 532.16, 275],
  ["M9", 532.16, 325],
  ["M9", 557.16, 25],
  ["M9", 557.16, 75],
  ["M9", 557.16, 125],
  ["M9", 557.16, 175],
  ["M9", 557.16, 225],
  ["M9", 557.16, 275],
  ["M9", 557.16, 325],
  ["M9", 582.16, 25],
  ["M9", 582.16, 75],
  ["M9", 582.16, 125],
  ["M9", 582.16, 175],
  ["M9", 582.16, 225],
  ["M9", 582.16, 275],
  ["M9", 582.16, 325],
  ["M9", 607.16, 25],
  ["M9", 607.16, 75],
  ["M9", 607.16, 125],
  ["M9", 607.16, 175],
  ["M9", 607.16, 225],
  ["M9", 607.16, 275],
  ["M9", 607.16, 325],
  ["M9", 632.16, 25],
  ["M9", 632.16, 75],
  ["M9", 632.16, 125],
  ["M9", 632.16, 175],
  ["M9", 632.16, 225],
  ["M9", 632.16, 275],
  ["M9", 632.16, 325],
  ["M9", 657.16, 25],
  ["M9", 657.16, 75],
  ["M9", 657.16, 125],
  ["M9", 657.16, 175],
  ["M9", 657.16, 225],
  ["M9", 657.16, 275],
  ["M9", 657.16, 325],
]
VSS = [
  ["M9", 5.16, 25],
  ["M9", 5.16, 75],
  ["M9", 5.16, 125],
  ["M9", 5.16, 175],
  ["M9", 5.16, 225],
  ["M9", 5.16, 275],
  ["M9", 5.16, 325],
  ["M9", 30.16, 25],
  ["M9", 30.16, 75],
  ["M9", 30.16, 125],
  ["M9", 30.16, 175],
  ["M9", 30.16, 225],
  ["M9", 30.16, 275],
  ["M9", 30.16, 325],
  ["M9", 55.16, 25],
  ["M9", 55.16, 75],
  ["M9", 55.16, 125],
  ["M9", 55.16, 175],
  ["M9", 55.16, 225],
  ["M9", 55.16, 275],
  ["M9", 55.16, 325],
  ["M9", 80.16, 25],
  ["M9", 80.16, 75],
  ["M9", 80.16, 125],
  ["M9", 80.16, 175],
  ["M9", 80.16, 225],
  ["M9", 80.16, 275],
  ["M9", 80.16, 325],
  ["M9", 105.16, 25],
  ["M9", 105.16, 75],
  ["M9", 105.16, 125],
  ["M9", 105.16, 175],
  ["M9", 105.16, 225],
  ["M9", 105.16, 275],
  ["M9", 105.16, 325],
  ["M9", 130.16, 25],
  ["M9", 130.16, 75],
  ["M9", 130.16, 125],
  ["M9", 130.16, 175],
  ["M9", 130.16, 225],
  ["M9", 130.16, 275],
  ["M9", 130.16, 325],
  ["M9", 155.16, 25],
  ["M9", 155.16, 75],
  ["M9", 155.16, 125],
  ["M9", 155.16, 175],
  ["M9", 155.16, 225],
  ["M9", 155.16, 275],
  ["M9", 155.16, 325],
  ["M9", 180.16, 25],
  ["M9", 180.16, 75],
  ["M9", 180.16, 125],
  ["M9", 180.16, 175],
  ["M9", 180.16, 225],
  ["M9", 180.16, 275],
  ["M9", 180.16, 325],
  ["M9", 205.16, 25],
  ["M9", 205.16, 75],
  ["M9", 205.16, 125],
  ["M9", 205.16, 175],
  ["M9", 205.16, 225],
  ["M9", 205.16, 275],
  ["M9", 205.16, 325],
  ["M9", 230.16, 25],
  ["M9", 230.16, 75],
  ["M9", 230.16, 125],
  ["M9", 230.16, 175],
  ["M9", 230.16, 225],
  ["M9", 230.16, 275],
  ["M9", 230.16, 325],
  ["M9", 255.16, 25],
  ["M9", 255.16, 75],
  ["M9", 255.16, 125],
  ["M9", 255.16, 175],
  ["M9", 255.16, 225],
  ["M9", 255.16, 275],
  ["M9", 255.16, 325],
  ["M9", 280.16, 25],
  ["M9", 280.16, 75],
  ["M9", 280.16, 125],
  ["M9", 280.16, 175],
  ["M9", 280.16, 225],
  ["M9", 280.16, 275],
  ["M9", 280.16, 325],
  ["M9", 305.16, 25],
  ["M9", 305.16, 75],
  ["M9", 305.16, 125],
  ["M9", 305.16, 175],
  ["M9", 305.16, 225],
  ["M9", 305.16, 275],
  ["M9", 305.16, 325],
  ["M9", 330.16, 25],
  ["M9", 330.16, 75],
  ["M9", 330.16, 125],
  ["M9", 330.16, 175],
  ["M9", 330.16, 225],
  ["M9", 330.16, 275],
  ["M9", 330.16, 325],
  ["M9", 355.16, 25],
  ["M9", 355.16, 75],
  ["M9", 355.16, 125],
  ["M9", 355.16, 175],
  ["M9", 355.16, 225],
  ["M9", 355.16, 275],
  ["M9", 355.16, 325],
  ["M9", 380.16, 25],
  ["M9", 380.16, 75],
  ["M9", 380.16, 125],
  ["M9", 380.16, 175],
  ["M9", 380.16, 225],
  ["M9", 380.16, 275],
  ["M9", 380.16, 325],
  ["M9", 405.16, 25],
  ["M9", 405.16, 75],
  ["M9", 405.16, 125],
  ["M9", 405.16, 175],
  ["M9", 405.16, 225],
  ["M9", 405.16, 275],
  ["M9", 405.16, 325],
  ["M9", 430.16, 25],
  ["M9", 430.16, 75],
  ["M9", 430.16, 125],
  ["M9", 430.16, 175],
  ["M9", 430.16, 225],
  ["M9", 430.16, 275],
  ["M9", 430.16, 325],
  ["M9", 455.16, 25],
  ["M9", 455.16, 75],
  ["M9", 455.16, 125],
  ["M9", 455.16, 175],
  ["M9", 455.16, 225],
  ["M9", 455.16, 275],
  ["M9", 455.16, 325],
  ["M9", 480.16, 25],
  ["M9", 480.16, 75],
  ["M9", 480.16, 125],
  ["M9", 480.16, 175],
  ["M9", 480.16, 225],
  ["M9", 480.16, 275],
  ["M9", 480.16, 325],
  ["M9", 505.16, 25],
  ["M9", 505.16, 75],
  ["M9", 505.16, 125],
  ["M9", 505.16, 175],
  ["M9", 505.16, 225],
  ["M9", 505.16, 275],
  ["M9", 505.16, 325],
  ["M9", 530.16, 25],
  ["M9", 530.16, 75],
  ["M9", 530.16, 125],
  ["M9", 530.16, 175],
  ["M9", 530.16, 225],
  ["M9", 530.16, 275],
  ["M9", 530.16, 325],
  ["M9", 555.16, 25],
  ["M9", 555.16, 75],
  ["M9", 555.16, 125],
  ["M9", 555.16, 175],
  ["M9", 555.16, 225],
  ["M9", 555.16, 275],
  ["M9", 555.16, 325],
  ["M9", 580.16, 25],
  ["M9", 580.16, 75],
  ["M9", 580.16, 125],
  ["M9", 580.16, 175],
  ["M9", 580.16, 225],
  ["M9", 580.16, 275],
  ["M9", 580.16, 325],
  ["M9", 605.16, 25],
  ["M9", 605.16, 75],
  ["M9", 605.16, 125],
  ["M9", 605.16, 175],
  ["M9", 605.16, 225],
  ["M9", 605.16, 275],
  ["M9", 605.16, 325],
  ["M9", 630.16, 25],
  ["M9", 630.16, 75],
  ["M9", 630.16, 125],
  ["M9", 630.16, 175],
  ["M9", 630.16, 225],
  ["M9", 630.16, 275],
  ["M9", 630.16, 325],
  ["M9", 655.16, 25],
  ["M9", 655.16, 75],
  ["M9", 655.16, 125],
  ["M9", 655.16, 175],
  ["M9", 655.16, 225],
  ["M9", 655.16, 275],
  ["M9", 655.16, 325],
  ["M9", 680.16, 25],
  ["M9", 680.16, 75],
  ["M9", 680.16, 125],
  ["M9", 680.16, 175],
  ["M9", 680.16, 225],
  ["M9", 680.16, 275],
  ["M9", 680.16, 325],
]
