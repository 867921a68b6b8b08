Tree builder ports
------------------

``tree_builder`` holds ``luma_input`` and is the only builder module that the top instantiates. All its ports are on
``clk``. Every buffer port is a pair indexed by buffer, so ``edge_list_addr[1]`` is the address of ``u_edge_list_1``.

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``reset``
     - in
     - 1
     - synchronized core reset, active high
   * - ``reset_active_async``
     - in
     - 1
     - core reset seen from the pin, active high, forces ``luma_ready`` low
   * - ``test_enable``
     - in
     - 1
     - scan mode, opens the builder's clock gate
   * - ``luma_valid``, ``luma_ready``, ``luma_data``
     - in, out, in
     - 1, 1, 32
     - luma stream
   * - ``edge_list_ce``, ``edge_list_we``
     - out
     - 2 x 1
     - edge list buffer enables
   * - ``edge_list_addr``, ``edge_list_wdata``
     - out
     - 2 x 8, 2 x 32
     - edge list buffer address and write data
   * - ``edge_list_rdata``
     - in
     - 2 x 32
     - edge list buffer read data
   * - ``union_find_read_enable``, ``union_find_read_addr``
     - out
     - 1, 6
     - union-find read port
   * - ``union_find_read_data``
     - in
     - 64
     - union-find read data
   * - ``union_find_write_enable``, ``union_find_write_addr``
     - out
     - 1, 6
     - union-find write port
   * - ``union_find_write_data``, ``union_find_write_mask``
     - out
     - 64, 64
     - write data, and a mask in which a 1 writes the bit
   * - ``order_ce``, ``order_we``
     - out
     - 2 x 1
     - tree order buffer enables, driven only while ``tree_valid`` of the buffer is 0
   * - ``order_addr``, ``order_wdata``
     - out
     - 2 x 8, 2 x 32
     - tree order buffer address and write data
   * - ``order_rdata``
     - in
     - 2 x 32
     - tree order buffer read data, shared with the core
   * - ``tree_valid``
     - out
     - 2
     - buffer b holds a finished tree that the core has not released
   * - ``tree_release``
     - in
     - 2
     - one-cycle pulse from the core after its last read of buffer b
   * - ``tree_done``
     - out
     - 1
     - one-cycle pulse when a tree is finished
   * - ``tree_cycles``
     - out
     - 12
     - cycles from the last luma beat of the latest finished tree to its finish, saturating at 4095
