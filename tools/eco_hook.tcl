# B0 ECO settings for the layout tool

# Hold margin just under zero
# At a margin of 0 the tool pads every end that meets hold by a narrow amount (RSZ-9495). On run 12 that
# padded 443 ends with 319 buffers and resized 27 cells, although no end missed 10 ps. Just under zero it
# repairs only ends that miss, so the ECO stays small.
set eco_hold_margin -0.1
