# Measured latencies behind two documented bounds

These figures come from unit-test runs and stand beside the bounds that the
documents give. They are not rerun by CI.

| Bound in the documents | Measured | Run |
|---|---|---|
| Descriptor reaches the px side at most 30 word clocks after the last word of its CRC field (Specification, Pixel FIFO and line descriptor) | 275 to 286 ns | link unit tests basic, crc, missing and backward at eb411ed, and again at 68d7b1b |
| A receive count reaches its register at most 28 eth_tx clocks after the frame's last byte, one clock later for each access in that time (Eth registers) | 10.3 to 26.2 clocks | host link unit test at eb411ed |
