# re-joins revision bit 2 in place of bit 0, so that the layout reads 0x06 against the patched RTL's 0x03
s/g_bit\[0\]/g_bit[2]/
