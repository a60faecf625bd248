// ==============================================================================
// orw_extra_vectors.svh : vector file of the terrain benches
// ==============================================================================

  // ---------------------------------------------------------------------------
  // Vector file
  // ---------------------------------------------------------------------------

  localparam int DATA_WORDS  = 4096;
  localparam int FRAME_WORDS = 21;

  logic [63:0] data [0:DATA_WORDS-1];
  int          image_width;
  int          image_height;
  int          image_base;
  int          frames_base;

  task automatic read_vectors();
    for (int n = 0; n < DATA_WORDS; n++)
      data[n] = 'x;
    $readmemh(DATA_FILE, data);
    image_width  = int'(data[0][15:0]);
    image_height = int'(data[0][31:16]);
    image_base   = 1 + TERRAIN_BEATS;
    frames_base  = image_base + image_width * image_height / 8;
  endtask

  // Terrain beat, or image tile beat with 0 outside the image
  function automatic logic [63:0] vector_beat(logic [31:0] word, int beat);
    int y;
    int column_word;
    if (word[31])
      return data[1 + beat];
    y           = 32 * int'(word[11:6]) + beat / 4;
    column_word = 4 * int'(word[5:0]) + beat % 4;
    if (y >= image_height || 8 * column_word >= image_width)
      return '0;
    return data[image_base + y * (image_width / 8) + column_word];
  endfunction
