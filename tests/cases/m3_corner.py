# Two M3 shapes whose corners stand 18 nm apart (M3.S.6 wants 20 nm), for
# seeing the DRC summary fail: klayout -zz -r tests/cases/m3_corner.py -rd output=FILE
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("m3_corner")
m3 = layout.layer(30, 0)
top.shapes(m3).insert(pya.Box(0, 0, 1000, 72))
top.shapes(m3).insert(pya.Box(1013, 85, 2000, 157))
layout.write(output)
