u_tile_regs.serialized_count*
u_tile_regs.pass_end_count*
