// Bad floorplan case: the macros alone, well under the placed area
module psc ();
  fakeregfile_64x64 \u_image_store.g_column[0].u_macro.u_macro ( );
  fakeregfile_64x64 \u_image_store.g_column[1].u_macro.u_macro ( );
  fakeregfile_64x64 \u_image_store.g_column[2].u_macro.u_macro ( );
  fakeregfile_64x64 \u_image_store.g_column[3].u_macro.u_macro ( );
  fakeregfile_64x64 \u_image_store.g_column[4].u_macro.u_macro ( );
  fakeregfile_64x64 \u_image_store.g_column[5].u_macro.u_macro ( );
  fakeregfile_64x64 \u_image_store.g_column[6].u_macro.u_macro ( );
  fakeregfile_64x64 \u_image_store.g_column[7].u_macro.u_macro ( );
  fakeram_256x128 \u_lookup.g_way[0].g_parity[0].u_bank.u_macro ( );
  fakeram_256x128 \u_lookup.g_way[0].g_parity[1].u_bank.u_macro ( );
  fakeram_32x46 \u_lookup.g_way[0].u_tag.u_macro ( );
  fakeram_256x128 \u_lookup.g_way[1].g_parity[0].u_bank.u_macro ( );
  fakeram_256x128 \u_lookup.g_way[1].g_parity[1].u_bank.u_macro ( );
  fakeram_32x46 \u_lookup.g_way[1].u_tag.u_macro ( );
  fakeram_256x128 \u_lookup.g_way[2].g_parity[0].u_bank.u_macro ( );
  fakeram_256x128 \u_lookup.g_way[2].g_parity[1].u_bank.u_macro ( );
  fakeram_32x46 \u_lookup.g_way[2].u_tag.u_macro ( );
  fakeram_256x128 \u_lookup.g_way[3].g_parity[0].u_bank.u_macro ( );
  fakeram_256x128 \u_lookup.g_way[3].g_parity[1].u_bank.u_macro ( );
  fakeram_32x46 \u_lookup.g_way[3].u_tag.u_macro ( );
  fakeregfile_64x64 \u_miss.u_fill_high.u_macro ( );
  fakeregfile_64x64 \u_miss.u_fill_low.u_macro ( );
endmodule
