# Rewrites a stream without its time stamps, so that one database always gives the same bytes: the
# partitions' streams are inputs of the top's, and sign-off matches them by content.
import pya

layout = pya.Layout()
layout.read(source)

options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(target, options)
