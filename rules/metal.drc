# Metal rules of the ASAP7 design rule manual, over the whole die
#
# Run by signoff's drc check as an own deck (items own/metal/RULE), and by
# make check-metal-rules-case on the bad and good shapes of
# tests/cases/metal_rules. The kit's deck, as the sign-off runs it, reads
# only some windows of a large die and does not find these:
#
# - W.3 of M4 to M7: a wire's width across its routing direction may not be
#   an even multiple of the layer's minimum width (design rule manual,
#   tables of the M4-M5 and M6-M7 rules), at any size up to the layer's
#   maximum width (W.2).
# - S.2 to S.5 of M1, M2 and M3: the spacing at a short edge, one of 36 nm
#   or less (design rule manual, table of the M1-M3 rules): 25 nm from a
#   short edge to a longer one, 27 nm between two edges of 24 to 36 nm,
#   31 nm where an edge under 24 nm faces one of 36 nm or less. Spacing is
#   measured between facing edges whose projections overlap. On M1 the
#   cells' shapes meet the M1 pads of the V1 vias that the router drops on
#   their pins, and the supply rails.

source($input, $top_cell)
report("Minicoy-ICE metal rules over the whole die", $report)
verbose(false)

def metal(number)
  (input(number, 0) + input(number, 251)).merged
end

# Even multiples of the minimum width, across the routing direction, from
# two minimum widths up to the maximum width.
def even_widths(layer, name, minimum_nm, maximum_nm, across)
  # across: 90 measures between vertical edges (vertical wires), 0 between
  # horizontal ones (horizontal wires)
  pairs = layer.width((maximum_nm + 1).nm, projection).with_angle(across, across + 1, both)
  found = nil
  (2..(maximum_nm / minimum_nm)).step(2) do |multiple|
    width = multiple * minimum_nm
    exact = pairs.with_distance(width.nm, (width + 0.5).nm)
    found = found ? found + exact : exact
  end
  found.output("#{name}.W.3", "#{name}.W.3 : width across the routing direction an even multiple of #{minimum_nm} nm, up to #{maximum_nm} nm")
end

even_widths(metal(40), "M4", 24, 480, 0)
even_widths(metal(50), "M5", 24, 480, 90)
even_widths(metal(60), "M6", 32, 640, 0)
even_widths(metal(70), "M7", 32, 640, 90)

def short_edges(layer, name)
  edges = layer.edges
  long = edges.with_length(36.25.nm, nil)
  short = edges.with_length(nil, 36.25.nm)
  middle = edges.with_length(24.nm, 36.25.nm)
  tiny = edges.with_length(nil, 24.nm)
  short.separation(long, 25.nm, projection).output("#{name}.S.2", "#{name}.S.2 : 25 nm from an edge of 36 nm or less to an edge over 36 nm")
  middle.space(27.nm, projection).output("#{name}.S.3", "#{name}.S.3 : 27 nm between two edges of 24 to 36 nm")
  tiny.space(31.nm, projection).output("#{name}.S.4", "#{name}.S.4 : 31 nm between two edges under 24 nm")
  tiny.separation(middle, 31.nm, projection).output("#{name}.S.5", "#{name}.S.5 : 31 nm from an edge under 24 nm to one of 24 to 36 nm")
end

short_edges(metal(19), "M1")
short_edges(metal(20), "M2")
short_edges(metal(30), "M3")
