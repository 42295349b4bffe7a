# Bit-exact model

The model generates a patterned wafer, sends it over the sensor link as the
head would, receives it with the link receiver's numbering and loss rules, and
processes the released lines as the px domain does, through the ring, the
registration, the comparison, the extraction, the strip, the correlators and
the merge table. The RTL must match its records, crops, counters and offsets
exactly on short frames. The detection figures also come from it (Model
detection runs).

Build it with `make -f mk/cmodel.mk cmodel`, which leaves the library
`build/cmodel/libd2dmodel.a` and the tool `build/cmodel/d2d_model`. The unit
tests run with `make -f mk/cmodel.mk test-model` and the figures with
`make -f mk/cmodel.mk figures`.

## Testbench scenarios

You make the expected results and the link words of a scenario with

```
build/cmodel/d2d_model scenario --preset tb --out build/tb/case
build/cmodel/d2d_model scenario --preset tb --set seed=7 --set dies=6,5 --out build/tb/case7
build/cmodel/d2d_model scenario --file my_case.txt --out build/tb/mine
```

A scenario file holds `key = value` lines, `#` starts a comment, and
`preset = NAME` loads a preset first. The presets are `tb` (pitch 16, blocks of
32, D 16, ring 48, strip 4,096 rows, four swaths of 10, 9, 10 and 8 dies, table
mode with the table taken from the first swath's stage errors), `tb-crc` (`tb`
with a flipped pixel bit, a flipped line-number bit, a missing line and a
flipped CRC field), `tb-loss` (`tb` with a stopped word clock in swath 1 and a
corrupted synchronization word in swath 2) and `full` (the full geometry with
the correlator).

| Key | Meaning |
|---|---|
| `pitch`, `block`, `align_line`, `ring_slots`, `strip_rows` | geometry registers |
| `gain`, `floor` | one value for every region, or eight separated by commas |
| `correlator` | 1 for correlator mode, 0 for the offset table |
| `table.N` | table entry N as `tx,ty,ex,ey,sx,sy` in sixteenths |
| `crc_limit` | failed lines in 64 that the link tolerates |
| `seed`, `dies` | wafer seed, dies of every swath |
| `first_swath_number`, `first_line`, `first_row` | numbering of the first swath |
| `turnaround_lines`, `idle_words` | line numbers skipped and idle words between swaths |
| `noise_sigma`, `blur`, `level_step`, `feature_scale`, `die_width` | image |
| `test_defects`, `test_defect_sigma` | 3x3 defects per inspected die and their amplitude |
| `pixel_defects`, `line_defects`, `blob_defects`, `other_defect_sigma` | other defects per inspected die |
| `overlap_defects`, `overlap_defect_sigma` | wafer defects in the overlap of each swath pair |
| `swath_offset_spread`, `scale_spread`, `rotation_spread`, `wafer_scale_spread`, `drift_amplitude`, `drift_period` | stage errors |
| `event` | a link impairment, below |
| `relock_lines` | lines the model skips after a loss before it looks for a frame |

An event is `KIND,SWATH,LINE,INDEX,BIT,COUNT`, with the swath counted from 0 in
the wafer and the line from 0 in the swath. The kinds are `pixel_bit` (arrival
byte INDEX), `header_bit` (header byte INDEX, 4 to 15), `crc_field_bit` (bit
BIT of bytes 16 to 19), `missing` (COUNT lines never sent), `clock_stop` (COUNT
words without clock from word INDEX of the line) and `sync_loss`.

## Result files

| File | One line per | Content |
|---|---|---|
| `link.words` | word clock | 9 hex digits, the framing nibble first, then lanes 7 to 0, a space, and a mark |
| `descriptors.hex` | line descriptor | 24 hex digits, bit 95 first |
| `records.hex` | record | 64 hex digits, byte 0 first, a space, and the closing group |
| `crops.hex` | crop | record number, top line, left column, then 512 bytes in hex, 256 test then 256 reference |
| `offsets.txt` | block of a swath | swath, block, first line in effect, TX TY EX EY SX SY in effect, then the die and seam measurements over the block with their valid bits |
| `counters.txt` | counter | name and value |
| `registers.txt` | register | the geometry, thresholds, mode and table that the scenario assumes |
| `truth.txt` | planted defect | where the generator put it |

The marks of `link.words` are `L` for the first word of a line frame, `T` for
the first word of a trailer, `.` inside a frame, `I` for idle and `X` for a word
time in which the head's clock is stopped. The head model drives the words in
order, holds them while the engine asks for training and, after the engine
asks for normal frames, resumes at the next word marked `L` or `T`.

Records of one closing group close on the same output row. The RTL may send
them in any order, so compare each group as a set sorted by first row and then
first column, and check that the record numbers of the group are consecutive.

After a link loss, the rest of the lost swath depends on how fast the RTL
relocks, so `descriptors.hex` stops at the descriptor with the lost flag and
resumes with the next swath. Nothing else depends on it, because a lost swath
makes no records, merge entries or strip rows from the loss on and its counters
stop at the loss. In its swath records the model counts only the crops that
the allowance drops, and it reports no record log overflow, because the drops
at the capture and the crop queue and the overflow depend on timing and the
host link. Records of one closing row may take the allowance in any order, so
`Model::expected()` also holds the crops of the records that the allowance
left without one (`spare_crops`), which a checker needs when the engine grants
them in another order.

## Library

`model/include/d2d/model.hpp` is the whole interface. Link the testbench with
`build/cmodel/libd2dmodel.a` and `-pthread`, with `model/include` on the include
path. Every `d2d::Model` owns its state, so you can run several at once.

| Name | Use |
|---|---|
| `d2d::preset(name)`, `d2d::read_scenario(path)`, `d2d::apply_setting(config, key, value)` | build a `ScenarioConfig` |
| `d2d::Model(config)` | one scenario |
| `Model::run()` | generate, send, receive and process every swath |
| `Model::words()` | the link words, as `LinkWord` (data, framing, mark) |
| `Model::expected()` | records, crops, descriptors, offsets per block and counters |
| `Model::truth()` | planted defects and the stage offsets per block |
| `Model::write(folder)` | the result files above |
| `Descriptor::pack()` | the 96-bit descriptor in three 32-bit words, word 0 holding bits 31 to 0 |
| `d2d::crc32(data, length, previous)` | the line CRC, chained as zlib's |
