# Clock tree targets of the derivative

# SLVT tree cells
# The pin buffer stays LVT, because its input sets the port's slew, 0.3 ps under the limit.
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set cts_root_buffer BUFx24_ASAP7_75t_SL
set cts_pin_driver BUFx4_ASAP7_75t_SL
set cts_divider_buffer BUFx4_ASAP7_75t_SL
set cts_macro_buffer BUFx12_ASAP7_75t_SL
set cts_macro_branch_driver BUFx24_ASAP7_75t_SL
