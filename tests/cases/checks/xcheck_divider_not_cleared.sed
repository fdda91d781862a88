# Divider that power-on never clears
/if (both_asserted) begin/{
N
s/divided <= 1'b0;/divided <= !divided;/
}
