# Shapes of routed nets in a database

import odb


def corners(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def via_shapes(via, x, y):
    for box in via.getBoxes():
        yield box.getTechLayer(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)


def item_shapes(item, via):
    if item.isVia():
        for layer, box in via_shapes(via, *item.getViaXY()):
            yield layer, box, True
    else:
        yield item.getTechLayer(), corners(item), False


def wire_shapes(net):
    """Layer, rectangle and whether it is a via's, for every shape of the net's routed wire.

    A via gives one shape for each of its boxes, cuts included. A box on no layer gives None.
    """
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path, step = odb.dbWirePath(), odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            item = step.shape
            yield from item_shapes(item, item.getTechVia() or item.getVia())


def special_shapes(net):
    """The same for the net's special wiring."""
    for swire in net.getSWires():
        for item in swire.getWires():
            yield from item_shapes(item, item.getTechVia() or item.getBlockVia())


def pin_shapes(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            yield box.getTechLayer(), corners(box)
