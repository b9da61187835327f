// =============================================================================
// vbc_stim.sv : block generators and random source for the testbench
// =============================================================================

`timescale 1ns/1ps

package vbc_stim;
  import vbc_model::*;

  // ---------------------------------------------------------------------------
  // Random source
  // ---------------------------------------------------------------------------

  // A private xorshift generator keeps the stimulus independent of the
  // simulator's own $urandom seeding.
  int unsigned rng_state = 32'h2545_F491;

  function automatic int unsigned rng();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic void rng_seed(int unsigned seed);
    rng_state = seed ^ 32'h9E37_79B9;
    if (rng_state == 0)
      rng_state = 1;
    repeat (8)
      void'(rng());
  endfunction

  function automatic int unsigned rng_below(int unsigned limit);
    if (limit == 0)
      return 0;
    return rng() % limit;
  endfunction

  function automatic int rng_range(int low, int high);
    return low + int'(rng_below(high - low + 1));
  endfunction

  function automatic bit rng_percent(int percent);
    return rng_below(100) < percent;
  endfunction

  function automatic row_t rng_row();
    row_t row;
    for (int i = 0; i < 8; i++)
      row[32*i +: 32] = rng();
    return row;
  endfunction

  // ---------------------------------------------------------------------------
  // Block kinds
  // ---------------------------------------------------------------------------

  typedef enum int {
    KIND_SCENE,
    KIND_VIRUS,
    KIND_RAW,
    KIND_FLAT,
    KIND_HALF,
    KIND_RANDOM,
    KIND_STREAM,
    KIND_EDGE,
    KIND_EDGE_WIDE
  } block_kind_t;

  localparam int ROW_BLOCKS = 120;

  // Triangle plane, held at the corner sample of the current block
  typedef struct {
    bit [23:0] tri_id;
    bit [15:0] inst;
    longint    z, slope_x, slope_y;
    int        span;
  } surface_t;

  // Walk of one stream along a screen row of blocks
  typedef struct {
    surface_t  current, row_start;
    bit [23:0] next_tri;
    bit [15:0] next_inst;
    longint    next_z, next_slope_x, next_slope_y;
    int        row_left;
  } walk_t;

  class vbc_blocks;

    // Values spread over [base, base + 2^width - 1] with the full range reached.
    static function longint unsigned spread_value(longint unsigned base, int width, int s);
      if (width == 0)
        return base;
      if (s == 0)
        return base;
      if (s == 1)
        return base + (64'd1 << (width - 1));
      return base + (longint'(rng()) & ((64'd1 << width) - 1));
    endfunction

    static function longint unsigned spread_base(int field_bits, int width);
      longint unsigned span;
      span = (64'd1 << field_bits) - (64'd1 << width);
      if (span == 0)
        return 0;
      return ((longint'(rng()) << 16) ^ longint'(rng())) % (span + 1);
    endfunction

    // Residual r with exactly the plane-format depth width.
    static function longint residual_value(int width, bit force_top);
      if (width == 0)
        return 0;
      if (width == 1)
        return force_top ? -1 : -longint'(rng_below(2));
      if (force_top)
        return longint'(1) << (width - 2);
      return longint'(rng_below(32'd1 << width)) - (longint'(1) << (width - 1));
    endfunction

    // Block whose field widths are exactly wt, wi and wd for the given plane setting.
    static function block_t block_with_widths(bit plane_en, int wt, int wi, int wd);
      block_t          blk;
      longint unsigned tri_base, inst_base, depth_base;
      bit [23:0]       tri_id, depth, z00, z30, z03;
      bit [15:0]       inst;
      longint          gx, gy;
      int              order [16];

      // scatter the forced extremes over the block
      foreach (order[s])
        order[s] = s;
      for (int s = 15; s > 0; s--) begin
        int pick, held;
        pick        = rng_range(0, s);
        held        = order[s];
        order[s]    = order[pick];
        order[pick] = held;
      end

      tri_base   = spread_base(24, wt);
      inst_base  = spread_base(16, wi);
      depth_base = spread_base(24, wd);
      z00 = 24'(rng_range(1 << 21, 1 << 23));
      z30 = z00 + 24'(rng_range(-3000, 3000));
      z03 = z00 + 24'(rng_range(-3000, 3000));
      gx  = longint'(z30) - longint'(z00);
      gy  = longint'(z03) - longint'(z00);

      for (int s = 0; s < 16; s++) begin
        tri_id = 24'(spread_value(tri_base, wt, order[s]));
        inst   = 16'(spread_value(inst_base, wi, order[(s + 5) % 16]));
        if (plane_en) begin
          if (s == 0)
            depth = z00;
          else if (s == 3)
            depth = z30;
          else if (s == 12)
            depth = z03;
          else
            depth = vbc_codec::plane_predict(z00, gx, gy, s % 4, s / 4) + 24'(residual_value(wd, s == 5));
        end else begin
          depth = 24'(spread_value(depth_base, wd, order[(s + 9) % 16]));
        end
        blk[64*s +: 64] = make_sample(tri_id, inst, depth);
      end
      return blk;
    endfunction

    // Samples of a block split among up to three triangles by straight edges,
    // each with its own depth plane and a little noise.
    static function block_t paint_block(surface_t owners [3], int triangles);
      block_t blk;
      int     a, b, c, owner;
      a = rng_range(-3, 3);
      b = rng_range(-3, 3);
      c = rng_range(-6, 6);
      for (int s = 0; s < 16; s++) begin
        int     x, y;
        longint z;
        x = s % 4;
        y = s / 4;
        owner = 0;
        if (triangles > 1 && a * x + b * y > c)
          owner = 1;
        if (triangles > 2 && x + y > 4)
          owner = 2;
        z = owners[owner].z + owners[owner].slope_x * x + owners[owner].slope_y * y + rng_range(-1, 1);
        blk[64*s +: 64] = make_sample(owners[owner].tri_id, owners[owner].inst, 24'(z));
      end
      return blk;
    endfunction

    // Visibility block: a few triangles split by straight edges, mostly one
    // instance, planar depth with a little noise.
    static function block_t scene_block();
      int       triangles;
      surface_t owners [3];

      case (rng_below(20))
        0:                          triangles = 3;
        1, 2, 3, 4:                 triangles = 2;
        default:                    triangles = 1;
      endcase

      owners[0].tri_id  = 24'(rng_below(24'hFF_F000));
      owners[0].inst    = 16'(rng_below(16'hFFF0));
      owners[0].z       = rng_range(1 << 20, 1 << 23);
      owners[0].slope_x = rng_range(-600, 600);
      owners[0].slope_y = rng_range(-600, 600);
      for (int k = 1; k < 3; k++) begin
        owners[k].tri_id  = owners[0].tri_id + 24'(rng_percent(70) ? rng_range(1, 3) : rng_range(4, 60));
        owners[k].inst    = rng_percent(85) ? owners[0].inst : owners[0].inst + 16'(rng_range(1, 3));
        owners[k].z       = owners[0].z + rng_range(-400, 400);
        owners[k].slope_x = owners[0].slope_x + rng_range(-200, 200);
        owners[k].slope_y = owners[0].slope_y + rng_range(-200, 200);
      end
      return paint_block(owners, triangles);
    endfunction

    // ---------------------------------------------------------------------------
    // Coherent scene stream
    // ---------------------------------------------------------------------------

    static walk_t walks [int];

    // Slope kept within the scene range and turned towards mid depth.
    static function longint steer_slope(longint slope, longint z);
      if (slope > 600)
        slope = 600;
      if (slope < -600)
        slope = -600;
      if (z < (1 << 20) && slope < 0)
        slope = -slope;
      if (z > (1 << 23) && slope > 0)
        slope = -slope;
      return slope;
    endfunction

    static function surface_t first_surface();
      surface_t surface;
      surface.tri_id  = 24'(rng_below(24'hFF_F000));
      surface.inst    = 16'(rng_below(16'hFFF0));
      surface.z       = rng_range(1 << 20, 1 << 23);
      surface.slope_x = rng_range(-600, 600);
      surface.slope_y = rng_range(-600, 600);
      surface.span    = rng_range(2, 20);
      return surface;
    endfunction

    // Neighbour of the current triangle, as offsets from its plane
    static function void draw_next(ref walk_t walk);
      walk.next_tri     = walk.current.tri_id + 24'(rng_percent(70) ? rng_range(1, 3) : rng_range(4, 60));
      walk.next_inst    = rng_percent(5) ? walk.current.inst + 16'(rng_range(1, 3)) : walk.current.inst;
      walk.next_z       = rng_range(-400, 400);
      walk.next_slope_x = rng_range(-200, 200);
      walk.next_slope_y = rng_range(-200, 200);
    endfunction

    static function surface_t next_surface(walk_t walk);
      surface_t surface;
      surface.tri_id  = walk.next_tri;
      surface.inst    = walk.next_inst;
      surface.z       = walk.current.z + walk.next_z;
      surface.slope_x = steer_slope(walk.current.slope_x + walk.next_slope_x, surface.z);
      surface.slope_y = steer_slope(walk.current.slope_y + walk.next_slope_y, surface.z);
      surface.span    = rng_range(2, 20);
      return surface;
    endfunction

    // Visibility block of a stream: the next 4x4 block along a screen row,
    // with the triangle edges, counts and noise of scene_block.
    static function block_t stream_block(int stream);
      block_t   blk;
      walk_t    walk;
      surface_t owners [3];
      int       triangles;

      if (walks.exists(stream)) begin
        walk = walks[stream];
      end else begin
        walk.current   = first_surface();
        walk.row_start = walk.current;
        walk.row_left  = ROW_BLOCKS;
        draw_next(walk);
      end

      case (rng_below(20))
        0:                          triangles = 3;
        1, 2, 3, 4:                 triangles = 2;
        default:                    triangles = 1;
      endcase
      if (walk.current.span == 1 && triangles == 1)
        triangles = 2;

      // current, following and a sliver triangle
      owners[0] = walk.current;
      owners[1] = next_surface(walk);
      owners[2] = walk.current;
      owners[2].tri_id  = walk.next_tri + 24'(rng_range(1, 3));
      owners[2].z       = walk.current.z + rng_range(-400, 400);
      owners[2].slope_x = walk.current.slope_x + rng_range(-200, 200);
      owners[2].slope_y = walk.current.slope_y + rng_range(-200, 200);

      blk = paint_block(owners, triangles);

      // one block to the right
      walk.current.z += 4 * walk.current.slope_x;
      walk.current.span--;
      if (walk.current.span == 0) begin
        walk.current = owners[1];
        walk.current.z += 4 * walk.current.slope_x;
        draw_next(walk);
      end

      // The next row starts below the first block of this one, so it begins
      // on the same triangle as this row did.
      walk.row_left--;
      if (walk.row_left == 0) begin
        walk.row_start.z      += 4 * walk.row_start.slope_y;
        walk.row_start.slope_x = steer_slope(walk.row_start.slope_x, walk.row_start.z);
        walk.row_start.span    = rng_range(2, 20);
        walk.current           = walk.row_start;
        walk.row_left          = ROW_BLOCKS;
        draw_next(walk);
      end

      walks[stream] = walk;
      return blk;
    endfunction

    // Power-virus block: random fields sized for a mean of about 250 bits.
    static function block_t virus_block();
      int record_width, wt, wi;
      record_width = rng_range(7, 8);
      wt = rng_range(1, 3);
      wi = rng_range(1, 2);
      return block_with_widths(1'b1, wt, wi, record_width - wt - wi);
    endfunction

    // Small blocks, with one in 40 at a triangle and instance edge (483 to 995
    // bits in the plane format). The mean is 216 bits, or 240 in the wide mix.
    static function block_t edge_block(bit plane_en, bit wide);
      if (rng_below(40) == 0)
        return block_with_widths(plane_en, rng_range(10, 24), rng_range(4, 16), rng_range(8, 14));
      if (wide)
        return block_with_widths(plane_en, rng_range(1, 4), rng_range(0, 2), rng_range(1, 4));
      return block_with_widths(plane_en, rng_range(1, 3), rng_range(0, 1), rng_range(1, 3));
    endfunction

    static function block_t raw_block();
      block_t blk;
      for (int i = 0; i < 32; i++)
        blk[32*i +: 32] = rng();
      return blk;
    endfunction

    static function block_t make_block(block_kind_t kind, bit plane_en, int stream = 0);
      case (kind)
        KIND_SCENE:     return scene_block();
        KIND_STREAM:    return stream_block(stream);
        KIND_VIRUS:     return virus_block();
        KIND_RAW:       return raw_block();
        KIND_FLAT:      return block_with_widths(plane_en, 0, 0, 0);
        KIND_HALF:      return block_with_widths(plane_en, 8, 4, 12);
        KIND_EDGE:      return edge_block(plane_en, 1'b0);
        KIND_EDGE_WIDE: return edge_block(plane_en, 1'b1);
        default: begin
          case (rng_below(6))
            0:       return raw_block();
            1:       return block_with_widths(plane_en, 0, 0, 0);
            2:       return scene_block();
            default: return block_with_widths(plane_en, rng_range(0, 24), rng_range(0, 16), rng_range(0, 24));
          endcase
        end
      endcase
    endfunction

  endclass

endpackage
