# Moves the register port's acknowledge label 20 um east along the north edge.
label = layout.find_layer(*layers["met2.label"])
for shape in top.shapes(label).each(db.Shapes.STexts):
    if shape.text_string == "cfg_ack":
        shape.text = shape.text.moved(db.Vector(round(20 / layout.dbu), 0))
