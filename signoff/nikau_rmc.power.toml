# written by scripts/power_sources.py from build/nikau_rmc/floorplan.odb: one feed point every 50 um along each M9 strap,
# where the NIC's bumps will stand
[power.sources]
VDD = [
  ["M9", 8.16, 25],
  ["M9", 8.16, 75],
  ["M9", 8.16, 125],
  ["M9", 8.16, 175],
  ["M9", 8.16, 225],
  ["M9", 8.16, 275],
  ["M9", 8.16, 325],
  ["M9", 33.16, 25],
  ["M9", 33.16, 75],
  ["M9", 33.16, 125],
  ["M9", 33.16, 175],
  ["M9", 33.16, 225],
  ["M9", 33.16, 275],
  ["M9", 33.16, 325],
  ["M9", 58.16, 25],
  ["M9", 58.16, 75],
  ["M9", 58.16, 125],
  ["M9", 58.16, 175],
  ["M9", 58.16, 225],
  ["M9", 58.16, 275],
  ["M9", 58.16, 325],
  ["M9", 83.16, 25],
  ["M9", 83.16, 75],
  ["M9", 83.16, 125],
  ["M9", 83.16, 175],
  ["M9", 83.16, 225],
  ["M9", 83.16, 275],
  ["M9", 83.16, 325],
  ["M9", 108.16, 25],
  ["M9", 108.16, 75],
  ["M9", 108.16, 125],
  ["M9", 108.16, 175],
  ["M9", 108.16, 225],
  ["M9", 108.16, 275],
  ["M9", 108.16, 325],
  ["M9", 133.16, 25],
  ["M9", 133.16, 75],
  ["M9", 133.16, 125],
  ["M9", 133.16, 175],
  ["M9", 133.16, 225],
  ["M9", 133.16, 275],
  ["M9", 133.16, 325],
  ["M9", 158.16, 25],
  ["M9", 158.16, 75],
  ["M9", 158.16, 125],
  ["M9", 158.16, 175],
  ["M9", 158.16, 225],
  ["M9", 158.16, 275],
  ["M9", 158.16, 325],
  ["M9", 183.16, 25],
  ["M9", 183.16, 75],
  ["M9", 183.16, 125],
  ["M9", 183.16, 175],
  ["M9", 183.16, 225],
  ["M9", 183.16, 275],
  ["M9", 183.16, 325],
  ["M9", 208.16, 25],
  ["M9", 208.16, 75],
  ["M9", 208.16, 125],
  ["M9", 208.16, 175],
  ["M9", 208.16, 225],
  ["M9", 208.16, 275],
  ["M9", 208.16, 325],
  ["M9", 233.16, 25],
  ["M9", 233.16, 75],
  ["M9", 233.16, 125],
  ["M9", 233.16, 175],
  ["M9", 233.16, 225],
  ["M9", 233.16, 275],
  ["M9", 233.16, 325],
  ["M9", 258.16, 25],
  ["M9", 258.16, 75],
  ["M9", 258.16, 125],
  ["M9", 258.16, 175],
  ["M9", 258.16, 225],
  ["M9", 258.16, 275],
  ["M9", 258.16, 325],
  ["M9", 283.16, 25],
  ["M9", 283.16, 75],
  ["M9", 283.16, 125],
  ["M9", 283.16, 175],
  ["M9", 283.16, 225],
  ["M9", 283.16, 275],
  ["M9", 283.16, 325],
  ["M9", 308.16, 25],
  ["M9", 308.16, 75],
  ["M9", 308.16, 125],
  ["M9", 308.16, 175],
  ["M9", 308.16, 225],
  ["M9", 308.16, 275],
  ["M9", 308.16, 325],
  ["M9", 333.16, 25],
  ["M9", 333.16, 75],
  ["M9", 333.16, 125],
  ["M9", 333.16, 175],
  ["M9", 333.16, 225],
  ["M9", 333.16, 275],
  ["M9", 333.16, 325],
  ["M9", 358.16, 25],
  ["M9", 358.16, 75],
  ["M9", 358.16, 125],
  ["M9", 358.16, 175],
  ["M9", 358.16, 225],
  ["M9", 358.16, 275],
  ["M9", 358.16, 325],
  ["M9", 383.16, 25],
  ["M9", 383.16, 75],
  ["M9", 383.16, 125],
  ["M9", 383.16, 175],
  ["M9", 383.16, 225],
  ["M9", 383.16, 275],
  ["M9", 383.16, 325],
  ["M9", 408.16, 25],
  ["M9", 408.16, 75],
  ["M9", 408.16, 125],
  ["M9", 408.16, 175],
  ["M9", 408.16, 225],
  ["M9", 408.16, 275],
  ["M9", 408.16, 325],
  ["M9", 433.16, 25],
  ["M9", 433.16, 75],
  ["M9", 433.16, 125],
  ["M9", 433.16, 175],
  ["M9", 433.16, 225],
  ["M9", 433.16, 275],
  ["M9", 433.16, 325],
  ["M9", 458.16, 25],
  ["M9", 458.16, 75],
  ["M9", 458.16, 125],
  ["M9", 458.16, 175],
  ["M9", 458.16, 225],
  ["M9", 458.16, 275],
  ["M9", 458.16, 325],
  ["M9", 483.16, 25],
  ["M9", 483.16, 75],
  ["M9", 483.16, 125],
  ["M9", 483.16, 175],
  ["M9", 483.16, 225],
  ["M9", 483.16, 275],
  ["M9", 483.16, 325],
  ["M9", 508.16, 25],
  ["M9", 508.16, 75],
  ["M9", 508.16, 125],
  ["M9", 508.16, 175],
  ["M9", 508.16, 225],
  ["M9", 508.16, 275],
  ["M9", 508.16, 325],
  ["M9", 533.16, 25],
  ["M9", 533.16, 75],
  ["M9", 533.16, 125],
  ["M9", 533.16, 175],
  ["M9", 533.16, 225],
  ["M9", 533.16, 275],
  ["M9", 533.16, 325],
  ["M9", 558.16, 25],
  ["M9", 558.16, 75],
  ["M9", 558.16, 125],
  ["M9", 558.16, 175],
  ["M9", 558.16, 225],
  ["M9", 558.16, 275],
  ["M9", 558.16, 325],
  ["M9", 583.16, 25],
  ["M9", 583.16, 75],
  ["M9", 583.16, 125],
  ["M9", 583.16, 175],
  ["M9", 583.16, 225],
  ["M9", 583.16, 275],
  ["M9", 583.16, 325],
  ["M9", 608.16, 25],
  ["M9", 608.16, 75],
  ["M9", 608.16, 125],
  ["M9", 608.16, 175],
  ["M9", 608.16, 225],
  ["M9", 608.16, 275],
  ["M9", 608.16, 325],
  ["M9", 633.16, 25],
  ["M9", 633.16, 75],
  ["M9", 633.16, 125],
  ["M9", 633.16, 175],
  ["M9", 633.16, 225],
  ["M9", 633.16, 275],
  ["M9", 633.16, 325],
  ["M9", 658.16, 25],
  ["M9", 658.16, 75],
  ["M9", 658.16, 125],
  ["M9", 658.16, 175],
  ["M9", 658.16, 225],
  ["M9", 658.16, 275],
  ["M9", 658.16, 325],
  ["M9", 683.16, 25],
  ["M9", 683.16, 75],
  ["M9", 683.16, 125],
  ["M9", 683.16, 175],
  ["M9", 683.16, 225],
  ["M9", 683.16, 275],
  ["M9", 683.16, 325],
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
